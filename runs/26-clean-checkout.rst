Run 26: make signoff from a clean checkout (release 1.1)
========================================================

A fresh clone of commit 6db51fa, with an empty build folder, ran
``make signoff`` with an empty HOME, the default THREADS of 4, on the
project's build machine (15 cores). It synthesized the frozen RTL, built
the base through the hold ECO, decaps and fill to GDS, applied the revision
B ECO to a copy, and ran the whole sign-off and the own checks on both
revisions. The flow and the RTL are those of run 25 (commit ca6fa0b); later
commits changed only documents, records and CI.

::

   === signoff-run
   SIGNOFF PASS gavdos_lin: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   --- signoff-run: 1135 s
   === signoff-scan-shift
   SCAN SHIFT PASS: 8 chains, 1788 shifts
   === clock-figures
   clk         4472      8      1.357     0.476
   === signoff-floorplan
   Spare cells: 810 in 81 groups; 3369 registers east of the column, the farthest 133.8 um from a group
   Registers west of the column edge (table wrappers, ring node): farthest 906.7 um from a group, not bounded
   === spare-cells-check
   doc/spare_cells.rst matches the layout (810 cells)
   === spare-cells-case
   spare_cells_moved: rejected (differs from the layout)
   === bench-saturation
   checked 5354860 corrected words, 66098 markers (66096 swaps), 66006 pairs (0 accumulated), 0 applies, errors 0
   --- bench-saturation: 57 s
   === revb-signoff-run
   SIGNOFF PASS gavdos_lin-revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   --- revb-signoff-run: 1203 s
   === check-revb-pins-cases
   revb_bits_swapped: rejected (bit order)
   revb_corr_moved: rejected (moved)
   === check-revb-sdc-case
   revb_corr_3p2: rejected (3.2 ns below 3.9 ns)
   === revb-equivalence
   [eqcheck] No difference was found.
   --- revb-equivalence: 1333 s
   === handoff
   build/handoff/base/func.sdc: read clean
   build/handoff/base/shift.sdc: read clean
   build/handoff/revb/func.sdc: read clean
   build/handoff/revb/shift.sdc: read clean
   handoff_unknown_pin: rejected (... port 'corr_valid' not found.)
   handoff_helper: rejected (... sources a file: source /opt/signoff/sdc.tcl)
   handoff_no_helper: rejected (... invalid command name "at_mean_arrival")
   --- handoff: 39 s
   17 passed, 0 failed

   real	64m32.484s

The lock check was not applicable in this clone, which held no locked copy
of the limits beside it; the release runs of run 27 compared the lock. Both
record checks passed against runs/signoff.csv, so the rebuilt layouts give
the figures of run 25 within the record's tolerance. The sign-off figures
were the same to the picosecond and the microwatt where the record line
shows them: setup +0.882 ns, hold +0.106 ns, cell area 700,040 µm², power
48.619 mW (revision B 48.656 mW), revision B's touched cells 0.

Where the time goes: synthesis took 10 s and the layouts of both revisions,
floorplan to GDS, about 70 s (file times of the stage outputs). Three steps
took 61 of the 64.5 minutes: the equivalence proof of revision B's netlist
(22 min), and the whole sign-off runs of revision B (20 min) and of the base
(19 min), in each of which the DRC check runs nearly to the end (it ended at
1,128 s of the base's 1,135 s). The other fourteen steps took about two
minutes together. The release run of the base (run 27) was started 20 s
before the equivalence proof ended and ran beside the hand-off step, the
last 40 s of this run.

Static drop on VDD
------------------

The ir check gave the same 3.56 mV (0.30 %) on VDD as run 25. Its voltage
file and the final DEF were read for the cause:

- The TopMetal1 VDD straps nearest the strip east of the SRAM column lie at
  x 817.48 and 893.08 µm. The rows there start at x 819.84 µm, so the strap
  at 817.48 µm has no via stack to them, and each VDD rail's first 73 µm is
  fed from the crossing at 893.08 µm alone. The VSS strap between them, at
  x 855.28 µm, feeds the VSS rails from the middle, which is why VSS shows
  no such drop.
- In row 32 (y 136 µm) the voltage falls from 1.1991 V at the strap to
  1.1975 V at the row's start, with steps of up to 1 mV between neighbouring
  cells near x 881 µm.
- In row 181 (y 695.5 µm), where the worst node lies, the stretch from
  x 820 to 878 µm sits at 1.19644 to 1.19649 V, and the next cell east, a
  decap at x 877.92 µm, at 1.19904 V. The rail is one continuous shape in
  the DEF (x 819.84 to 2024.16 µm), and the currents that the check
  reports along it are microamperes, so the rail's resistance does not
  explain a 2.55 mV step between neighbours. That step, and the smaller
  ones of row 32, are not understood.
  The first-level clock inverter of the tree (clkbuf_1_0_0_clk,
  sg13g2_inv_16) sits on this stretch at x 868.8 µm.

The one-sided feed is listed in the design review (S7) and in the README's
open items. A strap offset that puts a VDD strap over the rows' west end
would change the grid of both revisions and is left to a later release.
