Gavdos-LIN verification
=======================

The top-level testbench (``tb/gavdos_lin_tb.sv``) drives the block only
through its ports and checks every corrected word bit for bit against the
reference model (``tb/gavdos_lin_model.sv``). Both were written from the
specification and the interface note, by a different author than the RTL.
Tables and registers are loaded and read back over the register ring, and a
reference converter model answers each ref_start from the picked phase of the
word REF_DELAY cycles later.

Release 2.0's bench and model are those of metal revision M1, and sign-off
holds them locked together with the 170 MHz limits. Release 2.1 keeps them. A sign-off of a commit
older than the grade therefore fails its lock check (design review, row G2).
The bench runs clk at the first clock's period in the design description,
5.882 ns, against the 20 ns ring clock.

Runs
----

Each run is one ``+test=NAME`` of the bench. Sign-off runs them in Verilator.
The benches of releases 1.0 to 1.2 also passed in the simulator named in
tools/. On releases 2.0 and 2.1 only sign-off's runs were made, and on
release 2.1 the workload run inside the gate activity check's monitor.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - workload
     - a sustained stream with markers, all units busy, the figures
       samples_per_cycle, latency_cycles and wave_latency_cycles, and the
       activity for power
   * - swap
     - words before, at and after a swap in all lanes, consecutive markers, a
       marker in each cycle around the end of an update (R1, R7)
   * - tables
     - markers during a table load, a write in mid-update, clamping at the top
       bin and point, read-back (R3), then a core reset and the clip test
   * - lms
     - picks, ref_phase and REF_DELAY, a missing, an extra and a late
       reference, the apply formula once per set, the window edges and the
       restart after a miss at its exact edge, LMS_EN cleared while a pick
       waits and while one is open (R2, S1, S2, S4)
   * - ring
     - registers, writes to read-only registers, both table halves, bad
       address, overrun with a read and with a write header, RING_STATUS,
       accesses and bad addresses during a core reset (R5, T7, T9)
   * - core_reset
     - a core reset alone in mid-traffic, an access in the first cycle after
       it, the minimum length, resets in test mode (S5, T3)
   * - ring_reset
     - a ring reset in each cycle of a table write, then read-back, and a
       write or an ID read in the first cycle after the release (R4, T2, T3).
       The read failed on the RTL before commit d3834aa with status 1
   * - both_resets
     - both resets together and staggered at minimum length, in each cycle of
       a transfer between the clocks (T1)
   * - rmw
     - a ring write to the residual word under an LMS apply (R6)
   * - sensor
     - no set before the first code, a new code after a complete set (S3, T6)
   * - test_mode
     - test_mode with scan_en low while a complete set waits: the shadow set
       and then the bus word reach the outputs, the flag and counters stay,
       and a core reset and an update restore the function. Before that,
       test_mode before the first update, where every word after the first
       runs on one undefined value in all lanes. After it, an update that
       runs in test mode, where each word runs on one of the update's bus
       words and lane 3's c4 shadow gate shows its test pin
   * - counters
     - DROP_COUNT and SKIP_COUNT driven past 65535 and held there, and cleared
       while they count
   * - saturation
     - the same for SWAP_COUNT, PAIR_COUNT and MISS_COUNT, with pairs and
       misses in turn and then back-to-back swaps (about 5.4 million cycles).
       Not a sign-off run: ``make bench-saturation`` runs it in the simulator

Besides the corrected words, the bench checks ref_phase in every cycle out of
reset, where it must show the phase of the pick in progress or, between picks,
of the next one. Every residual read-back compares all four fields, the square
field included (T10), once the bench has seen from the outputs how many kernel
terms the block uses.

On release 1.1's bench the saturation run took 18.2 s in Verilator (the
sign-off build, seed 1) and about 65 s in the simulator through ``make
bench-saturation``, build included. It would keep the runs under the 40 s
that sign-off allows, but sign-off takes at most twelve runs, all of which
are in use, and it repeats every run for each mutant and on each netlist
from four start states. The run is therefore kept out of ``design.json`` and
is meant for ``make signoff``, not for CI.

Each check of the bench was seen to fail once, on a copy of the RTL changed
for it (for example a clock gate's test pin held at 0, a drop counter that
wraps, or a pick that ends when LMS_EN falls). The checks added with the
saturation run and the two new parts of the test_mode run failed on these
copies:

.. list-table::
   :header-rows: 1

   * - change in the copy
     - check that failed
   * - SWAP_COUNT, PAIR_COUNT or MISS_COUNT wraps at 65535 (three copies)
     - saturation, the read of 65535 after the counter passes it
   * - a write does not clear SWAP_COUNT, PAIR_COUNT or MISS_COUNT (three
       copies)
     - saturation, the clear while counting
   * - test pin of lane 1's active gate held at 0
     - test_mode before the first update, in Verilator (the simulator shows
       unknown words there)
   * - test pin of lane 3's c4 shadow gate held at 0
     - test_mode, the update in test mode
   * - the update holds its table request one step longer, so the bus settles
       one edge later
     - test_mode, the words after the update in test mode

All copies ran in the simulator with seed 1 except the lane 1 copy, which ran
in the sign-off bench check.

Clip test
---------

Every corrected sample is clipped to -32767 to 32767. Sign-off takes at most
twelve bench runs and all twelve are in use, so the clip test runs inside
``+test=tables``, after that run's own checks and a core reset. It also
runs alone as ``+test=clip``.

The test checks each lane seven cycles after capture against values worked
out by hand, besides the model. Every set has c2 = c4 = 0, so a lane depends
on its own code only, and each list of four codes is rotated one lane a word
for eight words, so that every lane sees every code.

.. list-table::
   :header-rows: 1

   * - set
     - codes and rounded sums
     - expected y
   * - identity
     - 0x800 (-32768); 0x801, 0x7FF, 0x000 unchanged
     - -32767; x
   * - c1 = 32767
     - 0xC00 (-32767), 0x400 (32767), 0xBFF (-32799), 0x401 (32799)
     - -32767, 32767, -32767, 32767
   * - c1 = 32767, c3 = 3
     - 0xC00 (-32768), 0x400 (32768), 0xBFF (-32800), 0xC01 (-32736)
     - -32767, 32767, -32767, -32736
   * - c1 = 32767, c3 = 7
     - 0xC00 (-32769), 0x400 (32769), 0xC01, 0x3FF
     - -32767, 32767, unchanged

An LMS pair on a clipped sample follows: with the c3 = 3 set active and
every lane on 0xC00 (y = -32767), the reference held at 3 and LMS_CFG 0, one
pair per phase is applied at the swap, and the residual of each phase is read
back. It must be {c1 -8192, c2 0, c3 -2048, c4 4096}. An error formed from
-32768 gives c1 = -8193. The ID read must return 0x4C494E02. On release
1.2's base RTL the test fails with 644 wrong lanes, all four residual words
wrong and the ID 0x4C494E01, in the simulator and in Verilator.

The model's LMS takes y from the observed output, so only the hand-worked
residual check catches an LMS that takes the unclipped sample. In run 30
three hand mutants of the clip (comparison at -32768, clip value 0x8000,
comparison at 32768) were each caught by the clip test, and none of the
mutants that sign-off drew fell on the changed comparison or the ID
constant. Moving a comparison inward by one (-32766, 32766) changes no
output and cannot be caught.

Checks that accept more than one outcome
----------------------------------------

Where the exact cycle of an internal event is not visible at the ports, the
bench accepts every outcome that the specification allows, and judges the
rest from the data:

- A marker must swap once an update has visibly ended (sens_ready low for an
  update and high again) and must skip shortly after a swap, a new code or
  before any code. Other markers are judged by whether all four lanes match
  the active set or one whole shadow set.
- In the workload and most other runs, references, swaps and markers are
  kept two cycles away from the pick's opening edge, its timeout and the end
  of the quiet period. The lms run hits those edges exactly: a reference at
  the last edge of the window pairs, one edge later it is dropped after a
  miss, and the next ref_start must rise at exactly the edge that the quiet
  period or the 16-cycle spacing gives.
- In the residual read-modify-write run, either the ring's word or the
  apply's result on it is accepted, since the ring latency moves the write
  within the apply window. A lost write or a partial update fails.
- The first access after a core reset may be answered with status 1, which
  the specification allows until CORE_IN_RESET reads 0. Its data is checked
  when the status is 0.
- Counters read during traffic are checked against a range.

Results on release 2.0
----------------------

The whole sign-off run of release 2.1's base (run 46) ran the locked bench
and model on the gated RTL. Every bench run passed. The figures beside
release 2.0's (CI's sign-off step on commit e4cc67f):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.0
     - specification
   * - samples_per_cycle
     - 4
     - 4
     - at least 4
   * - latency_cycles
     - 7
     - 7
     - at most 10
   * - wave_latency_cycles
     - 2
     - 2
     - exactly 2
   * - line coverage
     - 97.6 % (608 of 623)
     - 97.5 % (588 of 603)
     - at least 90 %
   * - branch coverage
     - 93.1 % (283 of 304)
     - 96.0 % (286 of 298)
     - at least 90 %
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
     - at least 26
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
     - at least 14

Branch coverage lost nine branches, each the hold branch of a gated block
(coverage/uncovered.txt of run 46). A gated register keeps release 2.0's
load condition inside its block, and the gate opens only where that
condition holds, so the hold branch is reached only in scan shift, which the
bench does not run.

tb/pending is empty. A row in tb/pending leaves the level OPEN, not signed
off. The drop-in figures (throughput 4, latency 7, waveform bus 2) are never
listed there. A mutant that survives is listed with the test it needs, for
the bench's next lock, since the locked bench cannot take a better test in
the meantime. One survived on release 2.1, within the bars, and is listed
under Clock gating (design review, rows G1 and P1).

The whole sign-off runs of both revisions (run 46) ran every bench run on
the synthesized and final netlists from three random start states and from
all ones (gatesim, 24 of 24 runs passed for each revision). The saturation
run (``make bench-saturation``, in the simulator) passed on release 2.0's RTL
(5,354,860 corrected words, 66,096 swaps and 66,006 reference pairs checked
with no error); on release 2.1 it runs in ``make signoff`` (run 47).

Not run on releases 2.0 and 2.1: the runs with seeds 2 to 5 from random
start states that release 1.1 made on its own RTL.

Not covered
-----------

- Test mode before the first update is judged only where registers start
  with a value, as in Verilator. The simulator named in tools/ starts them
  unknown, so the corrected samples there are unknown, and the bench checks
  only the other outputs.
- test_mode raised or dropped part way through an update. The word that
  enters R3 at the first edge would run on a partly rewritten shadow set,
  which the bench does not model. Markers are also held back in test mode,
  so no swap in test mode is run. Scan shift is checked on the netlist by its
  own simulation (``make scan-shift``).
- The saturation run is outside the sign-off bench and CI, so neither the
  gate-level runs nor the coverage and mutant counts include it.
- KERNEL_TERMS = 4, since the bench cannot override parameters and the RTL
  is built with 3.

Equivalence
-----------

The netlists are compared three ways. Two are complete proofs, and one rests
partly on random simulation:

.. list-table::
   :header-rows: 1

   * - comparison
     - run by
     - result
   * - final netlist against the synthesized one (revision B: against the
       base's final netlist)
     - sign-off, equiv
     - complete proof, with scan_en held at 0 and the scan outputs not
       compared. An undecided point would fail the check.
   * - netlist against the RTL
     - own proof, ``make equivalence`` (the placed netlist in CI, the final
       netlists of both revisions in ``make signoff``)
     - complete proof, with scan_en held at 0, the scan outputs taken off,
       and the eight SRAMs compared at their pins
   * - final netlist against the RTL
     - sign-off, rtl
     - Most compare points proved. The rest, registers of the lanes'
       kernel multipliers (``p1_r4`` and like), rest on 64 random runs of
       20,000 cycles each. In run 40 (release 2.0, both revisions) 3,907 of the
       4,590 register next states were proved, all 175 outputs and all 2,240
       SRAM inputs too. In run 25 (release 1.1, both revisions) 15,514 of
       16,185 points were proved and 671 rested on the random runs

The own proof does not pair registers one to one. It compares the outputs
of the two designs over every input sequence with scan_en at 0, from start
states that the checker matches, and does not look for glitches on clocks or
resets. The words "proved equal to the RTL" in the README refer to it. The scan modes
(scan_en at 1) are covered by the scan shift simulation of every chain, not
by any of the three.

Clock gating
------------

Release 2.1 adds 38 clock gates (*Gavdos-LIN specification*, Clock gating)
and leaves the bench, the model and tb/pending as they are locked. Each group
behind a new gate is covered as the table says.

.. list-table::
   :header-rows: 1

   * - unit and register groups
     - against release 2.0's RTL
     - also run
   * - LMS unit: accumulators, picked word, error and product, pair counts,
       write word
     - not compared, since its handling of a swap differs from release 2.0's
       by design (see *LMS picks at a swap*)
     - locked bench (lms, rmw, workload runs), directed LMS tests, gate
       activity check
   * - interpolator: set and active codes, operands, accumulators,
       coefficients
     - proved equal, as above
     - locked bench (swap, tables, sensor runs), gate activity check
   * - ring core: request copy, settings, counters, staging, response
     - proved equal, as above
     - locked bench (ring, counters, resets), gate activity check
   * - table wrappers: address, write data and read registers
     - not equal by design: the address and data registers hold between
       accesses, and the read registers follow the macro's output only after
       a read, which the checker, with the macro's output free, cannot use.
       The proof fails on exactly these registers and nothing else.
     - locked bench, all twelve runs on the RTL and on both final netlists
       (sign-off bench and gatesim), gate activity check

The proofs hold scan_en and test_mode at 0 and run with the control rule off,
so they do not look for glitches on the gated clocks. Those are left to the
timing checks of the gates' enables, which sign-off times against each gate's
own clock. The top is not compared with release 2.0, because its eight new
read_q registers have no partner there and the checker then ends without an
answer. The netlist proofs against the new RTL (the table under Equivalence)
are unchanged.

The gate activity check (``make gate-activity``, on the RTL in CI and on both
final netlists in ``make signoff``) runs the locked bench's workload inside a
monitor, counts the cycles in which each new gate is enabled, and compares
them cycle by cycle with the cycles in which release 2.0's RTL loads the same
group, from a run of commit d1cd8e8 kept in tests/cases. Release 2.0's LMS
unit is given the current handling of a swap for that run
(tests/cases/release_2_0_lms_swap.patch), so that both runs stay equal at the
ports. For the table
wrappers it takes release 2.0's macro accesses, writes and reads as the
reference. It fails on a gate enabled in a cycle in which release 2.0 loads
nothing, and on a register that changes while its gate is closed. A copy of
the RTL with the LMS accumulator gate held open is refused. On the final
netlists of both revisions every gate passes, and each is enabled in at most
2.2 % of the 120,472 cycles, against the fifth that the estimate assumed
(run 46). The check found that the ring core's counter gate first opened on
writes to every register (run 45).

Sign-off's mutant check on the gated RTL caught 29 of the 30 mutants drawn
over all modules and passed its bars. The survivor is
``g_table[1].u_resid.en_q`` stuck at 1 (rtl/gavdos_resid_ram.sv, line 21):
the macro is then read in every idle cycle at the address of its last access,
which changes no output, because the address register now holds between
accesses. Its test is the gate activity check: a copy of the RTL with the
residual wrappers' en_q stuck at 1 made every residual read gate fail the
check (120,369 enabled cycles against 32 reads). The locked bench cannot take
a test for it, and no tb/pending row is needed, since the bars are met.

The control mutants that sign-off draws differ from run to run, and two
more survived within the bars in the runs of releases 2.2 and 3.1 (runs 56
to 59), each in some runs only; the mutant checks passed in every run:

- Survivor 102, ``step <= 6'(SATURATE_STEP + 24)`` held at 1 in
  ``u_interp.saturate_active`` (rtl/gavdos_interp.sv, line 303). The
  coefficient gate would then also open at steps 44, 52 and 60 of an update,
  but the request falls at step 41 (LAST_STEP + 1), so a granted update
  never reaches them unless a new update starts in that very cycle. No
  output changes in any run. The gate activity check, run on a copy of the
  RTL with this mutant (``make gate-activity`` with that copy in RTL_FILES),
  passed: 38 gates, no finding. The test it needs is a property that step
  stays at most 42 while the interpolator is granted, proved or asserted in
  a bench, or a directed run that starts an update in the cycle of step 41.
  Neither was written; the locked bench cannot take one.
- Survivor 103, ``u_interp.coef_en`` held at 1 (line 199): the coefficient
  macros are then read in cycles without an update's read, which changes
  no output. The gate activity check, run the same way on a copy with
  coef_en held at 1, failed with 16 findings: each coefficient wrapper's
  address and read gates enabled in 540 cycles in which release 2.0 loads
  nothing. That check is its test.

Scan shift through the gated registers was run on the final netlist (``make
scan-shift``): scan_en opens every new gate, and all eight chains shifted at
25 MHz. The four-state reset simulation of the gated RTL passed.

Compact derivative
------------------

Release 3.0 takes release 2.1's RTL, bench, model and tb/pending as they
are, so the function checks did not change and were run again only because
the sign-off configurations of the derivative run them whole. Both whole
runs of run 52 passed the bench (twelve runs, throughput 4, latency 7,
waveform 2), coverage (97.6 % of lines, 93.1 % of branches), mutants (29 of
30 and 20 of 20, the same survivor as in release 2.1, whose test stays the
gate activity check) and gate-level simulation of both netlists.

What the derivative changes is the layout, so the netlist checks were run on
its own netlists: the proofs of the placed netlist (CI) and of both final
netlists against the RTL, complete with scan_en at 0; sign-off's equiv and
rtl checks (15,534 of 16,209 compare points proved, the other 675 on random
cycles, as in the mainline); scan shift through the eight chains of both
final netlists (638 to 639 flops in the clk chains, 126 in the ring chain);
and the gate activity check on both final netlists, in which every one of
the 38 gates passes, enabled in at most 2.2 % of the 120,472 cycles, as on
the mainline. The four-state reset simulation and the counter saturation run
judge the RTL alone and stay with the mainline's ``make signoff``.

Tapeout readiness (releases 2.2 and 3.1)
----------------------------------------

Releases 2.2 and 3.1 change no RTL, bench or model and add metal fill to the
layouts of releases 2.1 and 3.0. The function checks were run again because
each whole sign-off run runs them. Three own checks were added, each seen to
fail on a bad input:

- The current density check (``make current-density``) holds every VDD and
  VSS wire and via segment of a whole run's static drop analysis to the
  technology LEF's DC average limit, at the higher of the workload's and the
  mission-mode power. Its bad cases are the same run against a quarter of
  every limit, and a small grid in tests/cases with one Metal5 strap narrowed
  from 2.0 to 0.5 µm, which CI runs. It judges only the DC current of the
  supply grid. The AC current of signal and clock nets is not judged, and
  nor is the metal inside the cells and the SRAM macros.
- The mission window check (``make mission-window-check``) rebuilds
  sign-off's own activity run of each layout with a probe beside the locked
  bench, holds the run's lines to sign-off's, and fails when a mission-mode
  configuration's window differs from the times that the probe prints. Its
  bad case moves the window's end by one clock period.
- The spare cell list of the derivative (doc/spare_cells_compact.rst) is
  checked against its final layout as the mainline's is, and a list with one
  cell moved by a site is refused.

The window's times hold only for sign-off's own build of the workload run.
The bench has same-edge races, so the simulator's builds of the same
sources end the stream 1.0 to 2.7 µs earlier (tools/README.rst). A change to
the bench, the RTL or sign-off's build moves them, and the window check then
fails.

Two more own checks came with the sign-off of the filled layouts, each seen
to fail on a bad input:

- The layout identity check (``make layout-hashes-check``, in ``make
  signoff`` and ``make signoff-compact``) holds the filled DEF and GDS of
  each level to the hashes of the release in runs/layouts_2_2_3_1.sha256. A
  GDS records the time at which it was written, so it is hashed with those
  dates set to zero. Its case (``make layout-hashes-case``) passes a copy of
  the base's GDS with new dates and refuses one with a single coordinate
  moved by one database unit, on that file alone.
- The window of release 1.2's mission-mode configuration (``make
  release-1-2-mission-window-check``) is read as the grade's is, by the same
  probe in sign-off's own activity run of release 1.2's base with M1 at
  7.142 ns, and refused with its end moved by one clock period (``make
  release-1-2-mission-window-case``). Release 1.2's M1 bench and model are
  byte-equal to the locked ones, so both grades run the same workload test.

Derivative with one residual table
----------------------------------

The derivative with one residual table (releases 4.0 and 4.1) has RTL of its
own (designs/gavdos_lin_170m.json): the residual wrapper of every phase, the
table arbiter, the interpolator, the LMS unit and the top differ from the
mainline's, and every other unit is the same file. Its ports must equal the
mainline RTL's at every edge, so the locked bench and model apply unchanged,
and two checks stand beside them.

Sign-off's function checks were run on the derivative's RTL and netlists in
both whole runs of run 64: the bench (twelve runs, throughput 4, latency 7,
waveform 2), coverage (97.3 % of lines, 93.1 % of branches), mutants (30 of
30 and 20 of 20, with four drawn mutants proved to change no output and
redrawn, and u_interp.coef_en stuck at 1 set aside by sign-off's rule as in
release 3.1, whose test stays the gate activity check), gate-level
simulation of the synthesized and final netlists, and the equiv and rtl
checks (692 of 14,737 compare points on random cycles, the lanes' product
registers as in the mainline). The four-state reset simulation and the
counter saturation run judge the RTL alone, so ``make signoff-single`` runs
them on the derivative's RTL (run 65). The proofs of the placed netlist (CI)
and of both final netlists against the derivative's RTL are complete with
scan_en at 0.

Lockstep comparison (``make lockstep-short``, ``lockstep-long``,
``lockstep-cases``, scripts/lockstep.mk). One stimulus bench
(tb/lockstep_tb.sv) runs on the mainline's file set and on the derivative's,
in two simulations with the same seed, and each run writes a trace line at
every edge of clk and ring_clk with every output port and a digest of the
inputs. scripts/lockstep_compare.py compares the two traces and fails on the
first differing port, on differing inputs (a bench fault), and on a trace
that is empty, cut short or without the bench's last line. The bench reacts
to the ports' handshakes only, so equal outputs give equal stimulus. It loads
every table word over the ring with residuals that differ by phase and bin,
reads words back, sends sensor codes across every bin and supply point,
frame markers at every spacing from back-to-back, answers the reference
converter with hits, misses and dropped samples under LMS with small
averaging, and raises each reset alone and both together at random points,
including during updates and applies, and test mode and scan shift.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - what it reached
     - result
   * - short, seed 1 (CI)
     - 4,000,000 clk
     - 5,735 updates (3,079 with a learned residual), 661 LMS applies writing
       2,209 words, 653 core resets (288 during an update, 47 during an
       apply with learned phases), 217 ring resets, 4,093 table read-backs,
       53 scan episodes
     - equal at every edge
   * - long, seeds 2 to 7 (``make signoff-single``)
     - 6 x 20,000,000 clk
     - 181,958 updates, 19,225 applies writing 64,861 words, 20,058 core
       resets, 6,351 ring resets, 149,197 read-backs
     - equal at every edge
   * - hold late: phase 0's holding register loads one edge late
     - 1,000,000 clk
     - refused at clk edge 107,070: corr_samples differs
     - refused
   * - LMS read late: the apply's reads one cycle late
     - 1,000,000 clk
     - refused at ring_clk edge 35,297: ring_out_data differs
     - refused

Weaknesses of the comparison, none of which a run has shown to hide a fault:

- It is an equivalence check only: a fault that both RTL sets share passes.
- Scan shift is run with the tables idle, at the functional clocks, and
  scan_out is checked as a constant, since the RTL has no chains.
- With scan_en raised while an update uses the tables (the bench's
  ``+scan_busy=1``, outside every mode of the specification), the two sets
  differ: scan_en opens every gate, the derivative's holding registers then
  take the last word read, and the mainline's read registers keep their own
  tables' words (seed 1, first difference at clk edge 325,886 on
  corr_samples). In a netlist the scan chains overwrite these registers in
  shift anyway. The default runs hold scan shift off the tables, and this
  difference is listed in the integration notes.
- The clock ratio is fixed, only the phase of ring_clk moves with the seed,
  resets are never shorter than their minimum, and only KERNEL_TERMS 3 is
  run.
- A ring write to the word that an apply is updating, and a ring access at
  the grant edge of an update, happen only by chance and were not counted.
- The bad cases rely on seed 1 reaching the fault within a million cycles
  (it takes 107,000 and 120,000).

Gate activity. The derivative's table (scripts/gate_groups_170m.csv) holds
the 26 unchanged gates to their own rows, and the single wrapper's gates to
release 2.0's kept run: the read, address and data gates to the sums of the
four residual tables' read, access and write cycles, and each holding
register's gate to its own table's read cycles. A gate may open only in a
cycle 0 to 3 cycles after such a load (the phase offset of the spread reads),
and no more often than the loads it is held to. On the RTL and both final
netlists every gate passes with exactly release 2.0's counts: 420 address,
294 data and 126 read cycles, and 32, 32 and 31 loads of the three holding
registers. Each shift is the least that passes; one cycle less fails every
shifted row. Where release 2.0 reads several phases in one cycle, the
per-cycle part cannot tell which phase a holding register served, and the
counts and the ring's single-phase reads carry that. The bad case holds the
read gate open and is refused (120,309 cycles in which release 2.0 loads
nothing).

LMS picks at a swap
-------------------

Releases 2.3, 3.2 and 4.1 change the LMS unit's handling of a swap in both
RTL sets (*Gavdos-LIN specification*, LMS unit, Apply). A directed bench
(tb/lms_swap_tb.sv, scripts/lms_swap.mk) drives the block at its ports and
computes every expected residual word from the stimulus: err from the
reference and the corrected sample seen at corr_samples, the terms from one
constant ADC word, and sensor codes at a supply point with zero fractions, so
that each coefficient is a table word plus its residual. Every pair carries
an error of its own, so a residual word shows which pair moved it. The
marker is timed from an observed ref_start, and the bench fails unless its
word enters R3 at a ref_start edge.

.. list-table::
   :header-rows: 1

   * - test
     - what must hold
   * - ``pick_at_swap_apply``
     - The pick whose ref_start rises at the edge of a swap that makes an
       apply pending is accumulated into the new set, and the next swap moves
       that phase's word by its delta in every field.
   * - ``pick_at_swap_no_apply``
     - The same at swaps that apply nothing: one that replaces the identity
       set, and one that replaces a learned set in which no phase had a pair.
   * - ``swap_no_apply_spacing``
     - With every pick missing, ref_start keeps its 16-edge spacing across
       swaps that apply nothing, and the LMS unit is busy only while a pick
       waits or is open.

``make lms-swap`` runs the three tests on the mainline RTL with three and
four kernel terms and on the derivative's RTL, and passes on all nine runs.
``make lms-swap-cases`` runs them on both RTL sets with the LMS unit as it
was before (tests/cases/lms_swap_flush_before_mend.patch) and requires each
to fail in its own checks: all nine are refused. There, the word of phase 0
at bin 20 reads back unchanged (0xfa8802bcffc7e29c where 0xf6b6ff78ffc7d2df
is due), and ref_start comes 19 to 29 edges after the previous one with the
unit busy for up to 18 cycles after the swap. Both targets run in CI and in
``make signoff`` and ``make signoff-single``.

Weaknesses of the directed bench: it watches LMS_BUSY at the LMS unit's
output (dut.u_lms.lms_busy) for the exact edges, and reads STATUS only before
the final read-back; its stimulus is fixed, with no seed; the interpolation
between bins is not exercised; a ring access that delays the apply's grant is
not run.

The locked bench and model pass unchanged on both RTL sets (twelve runs).
In sign-off's function checks on commit 4ef513b (CI's step), the mutant check
passed its bars on both RTL sets: 28 of 30 over all modules on the mainline
and 29 of 30 on the derivative, and 20 of 20 in control logic on both. The
mainline's first survivor is ``g_table[1].u_resid.en_q`` stuck at 1, listed
under Clock gating. The other, in both sets, is ``u_lms.req`` with
``apply_state != APPLY_FLUSH`` read as ``apply_state != APPLY_IDLE``
(rtl/gavdos_lms.sv and rtl/single/gavdos_lms.sv, line 350). By the RTL, the
apply then requests the tables from its flush on, so it can hold off an
update or a ring access for up to four cycles more and take its grant
earlier, and its words are the same. No output of the locked bench changes.
The test it needs is a ring access or an update that asks for the tables in
the cycle after a swap that makes an apply pending, with its grant edge
checked at the ports. It was not written.

The release 2.0 proof (``make release-equivalence``) now compares the
interpolator, the ring core and both table wrappers only, and its bad case
takes swap out of the interpolator's code gate enable. The lockstep
comparison holds the derivative's ports to the mainline RTL of the same
commit, whose LMS unit has the same mend.

Metal revision M1
-----------------

Release 1.2 (commit c582ee7) verified M1 on a patched copy of its sources,
with sign-off's function checks of both M1 configurations, the clip test,
the saturation run and five complete proofs around a reference netlist made
from the base's synthesis and the layout's spare-cell cones (runs 30 to 32).
In release 2.0 M1's RTL is the RTL, so the flow synthesizes it and the three
comparisons above apply. The reference netlist is not needed.
