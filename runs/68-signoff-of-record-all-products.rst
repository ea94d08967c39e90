Run 68: sign-off of record of releases 2.3, 3.2 and 4.1, from clean checkouts
=============================================================================

Each product was rebuilt and signed off from a clean clone, with only PATH,
an empty HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE set and THREADS of 4, the
lock beside the clone: ``make signoff-compact`` and ``make signoff-single``
from ``2499b27``, ``make signoff`` from ``7a020ec`` (its revision B's
touched-cell figure recorded after ``2499b27``). The three makes ran side by
side, so up to three whole runs at once.

Whole runs
----------

All six end in SIGNOFF PASS, the record check holding every figure to
runs/signoff.csv::

   SIGNOFF PASS gavdos_lin_170: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gavdos_lin_170-revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gavdos_lin_170c: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gavdos_lin_170c-revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gavdos_lin_170m: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gavdos_lin_170m-revb: 31 passed; not applicable: rebuilt, levels, faults

The compact derivative's revision B run was killed by the kernel for memory
inside ``make signoff-compact`` (Error 137) and ran again alone in the same
clone, at ``c55e35b`` with its layouts unchanged, in 2,234 s; the line above
is that run's. The makes took 7,252 s (compact), 8,524 s (one residual
table) and 10,727 s (mainline).

.. list-table::
   :header-rows: 1

   * - figure
     - mainline 2.3
     - compact 3.2
     - one residual table 4.1
   * - setup, slow corner (revision B)
     - +0.091 ns (+0.079 ns)
     - +0.232 ns
     - +0.157 ns
   * - hold, fast corner
     - +0.106 ns
     - +0.094 ns
     - +0.120 ns
   * - SRAM read paths, worst
     - +0.129 ns (table 3's residual SRAM)
     - +0.232 ns
     - +0.170 ns (the residual SRAM)
   * - power, workload run, typical (revision B)
     - 41.15 mW (41.22 mW)
     - 39.52 mW (39.56 mW)
     - 40.99 mW (41.04 mW)
   * - static drop, VDD and VSS
     - 1.41 and 1.56 mV
     - 1.32 and 2.00 mV
     - 1.53 and 1.45 mV
   * - LVS
     - 153,177 instances, 51,736 nets
     - 118,649 instances, 50,807 nets
     - 118,086 instances, 48,699 nets
   * - coverage, lines and branches
     - 97.6 %, 93.1 %
     - 97.6 %, 93.1 %
     - 97.3 %, 93.1 %
   * - mutants, all modules and control logic
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - rtl check, register next states proved
     - 3,916 of 4,598
     - 3,916 of 4,598
     - 3,698 of 4,384

The layout identity check of the compact derivative found its rebuilt filled
DEF and GDS, base and revision B, equal to runs/layouts_2_3_3_2.sha256 in its clone, and so did the mainline's in its own.

Own steps
---------

Every own step passed in the makes but these:

.. list-table::
   :header-rows: 1

   * - step
     - failed on
     - after
   * - ``clock-figures``, ``revb-clock-figures``, every level
     - the skew with OCV (0.632, 0.634, 0.642 ns) and the advance of the
       mainline (0.298 ns) and of the derivative with one residual table
       (0.360 ns), as run 67 measured them
     - listed in tb/pending
   * - ``spare-cells-check``, every product
     - the lists of the old layouts; the checkouts predate ``011e91d``,
       which wrote them from these layouts
     - passed in each clone at ``c55e35b``, the layouts unchanged
   * - ``mission-window-check``, every product
     - the sustained stream now ends at 706,493.902 ns, not 707,158.568 ns
     - ``c55e35b`` sets the new end; every window matches its run, in the
       derivatives' clones and, for the mainline, in the working build
   * - ``revb-signoff-run`` of the compact derivative, and the two steps
       that read it
     - killed by the kernel for memory (anon-rss 6.5 GB, Error 137) with
       three whole runs on the machine
     - run again alone: SIGNOFF PASS, current density 0.56 of the limit,
       power breakdown passed

With the corrected window, mission-mode power was measured again in the
derivatives' clones and, for the mainline, in the working build on layouts
equal to its clone's (layout identity check), at ``c55e35b``:

.. list-table::
   :header-rows: 1

   * - level
     - typical
     - per corrected sample
     - fast
   * - ``gavdos_lin_170``
     - 49.18 mW
     - 72.3 pJ
     - 59.97 mW
   * - ``gavdos_lin_170-revb``
     - 49.26 mW
     - 72.4 pJ
     - 60.07 mW
   * - ``gavdos_lin_170c``
     - 47.63 mW
     - 70.0 pJ
     - 58.13 mW
   * - ``gavdos_lin_170c-revb``
     - 47.67 mW
     - 70.1 pJ
     - 58.17 mW
   * - ``gavdos_lin_170m``
     - 49.78 mW
     - 73.2 pJ
     - 60.39 mW
   * - ``gavdos_lin_170m-revb``
     - 49.82 mW
     - 73.3 pJ
     - 60.43 mW

The current density check, at the higher of the workload and mission-mode
power, passed on every level: worst 0.56 of the limit on the compact
derivative and 0.36 on the derivative with one residual table with the
corrected window, and 0.34 on the mainline at the mission power of the old
window, which was not run again in its clone. The lockstep long run (six
seeds of 20 million cycles, equal), the directed LMS tests and their bad
case, the gate activity checks (38, 38 and 32 gates), scan shift, the
floorplan and pin checks with their cases, the proofs of the final netlists,
the release 2.0 proof and its case, and the hand-off SDC checks passed. The
density configurations are open on TM2.c alone, as before.

Hand-off views
--------------

The views of each base were written by ``make handoff-base`` in the clean
builds and compared with sign-off's timing of the same layout by
scripts/view_arcs.py: the corr_samples[0] clock-to-output arc at the
smallest clock slew and the SDC's 20 fF beyond the pin's own capacitance,
against sign-off's arrival at the port (period plus the reference pin's
arrival, less the clock uncertainty, the output budget and the slack); and
the setup and hold arcs of the clk-domain input with the least setup slack,
against the requirement that sign-off's slack and budget imply without the
clock uncertainty. The mainline's views written the old way (without
propagated clocks or the extraction read back) on the same layout are given
beside them::

   mainline, views before the mend
   corr_samples[0] clock to output, slow       0.499     2.449
   sens_temp[9] setup, slow                    1.431     0.902
   sens_temp[9] hold, fast                    -0.190     0.329

.. list-table::
   :header-rows: 1

   * - level
     - arc
     - view
     - sign-off
   * - ``gavdos_lin_170``
     - corr_samples[0] clock to output, slow
     - 2.399 ns
     - 2.449 ns
   * -
     - sens_temp[9] setup, slow
     - 0.629 ns
     - 0.902 ns
   * -
     - sens_temp[9] hold, fast
     - 0.381 ns
     - 0.329 ns
   * - ``gavdos_lin_170c``
     - corr_samples[0] clock to output, slow
     - 2.322 ns
     - 2.568 ns
   * -
     - sens_temp[8] setup, slow
     - 0.776 ns
     - 0.911 ns
   * -
     - sens_temp[8] hold, fast
     - 0.285 ns
     - 0.302 ns
   * - ``gavdos_lin_170m``
     - corr_samples[0] clock to output, slow
     - 2.459 ns
     - 2.558 ns
   * -
     - wave_in[56] setup, slow
     - -0.173 ns
     - -0.061 ns
   * -
     - wave_in[56] hold, fast
     - 0.276 ns
     - 0.356 ns

Revision B gives the figures of its base on the two derivatives, whose ECO
touched no cell, and within 1 ps on the mainline.

The views now carry the tree: an output's arc runs from the clk pin through
about 1.6 ns of tree, and an input's hold is positive. They remain looser
than sign-off on setup and on the outputs by up to 0.27 ns, since sign-off
adds the 5 % derates, the slow library's driving cell and its own extraction
of the wires, which the views leave to the chip. Their hold arcs lie within
0.08 ns of sign-off's figure either way.

Not run: ``signoff run --release`` on these levels.
