Run 24: spare cells and the decap fill trial
============================================

Two trials decided the release 1.1 base before its whole run.

Spare flip-flops
----------------

The first spare group held a scan flop (sg13g2_sdfrbpq_1) besides the gates,
its clock, data, scan data and scan enable pins tied low and its reset pin
tied high, 13 cells a group with three tielo and one tiehi. We placed that
layout (``make place``) and ran the early sign-off on the placed DEF, and
structure, equiv, rtl and crossings on a copy of the configuration that took
the placed DEF as the final one:

::

   FAIL  constrained  16 of 19 items passed, 22 s
         fail clock/func: 81 register clock pins have no clock: spare_0_0_sdfrbpq0/CLK, ...
         fail clock/shift: 81 register clock pins have no clock: spare_0_0_sdfrbpq0/CLK, ...
         fail registers: 81 registers are clocked in no mode: spare_0_0_sdfrbpq0/CLK, ...
   FAIL  structure    5 of 6 items passed, 9 s
         fail undriven: 81 undriven nets and pins not listed under [[allow]] what = "undriven":
              spare_0_0_sdfrbpq0.CLK, ...
   PASS  equiv        6 of 6 items passed, 12 s
   PASS  crossings    8 of 8 items passed, 21 s

rtl passed as well, with 674 of 16,185 compare points resting on random
cycles as before. structure could take an [[allow]] entry, but constrained
has no entry for a register that no clock reaches, and the flop's clock pin
must stay off the tree. The groups therefore hold no flop (specification,
Floorplan and clocking). Without it a group has eight gates and two tielo
cells, 810 cells in 81 groups.

The groups cost placement some slack. With ideal clocks the placed setup slack
went from +0.183 ns (release 1.0) to +0.006 ns with the flop groups and -0.373
ns with the final groups, all on one lane multiplier path
(``g_lane[2].u_lane.p3_r4``). Repair after the tree recovers it: +0.456 ns after
repair at global route (+0.483 ns in release 1.0), +0.634 ns on the flow's
extraction of the final layout, against +0.620 ns in release 1.0. Global
routing ended 22 tracks over (18 after repair) against 39 (22).

Decaps in the fill
------------------

The finishing stage had filled with plain cells only, because decap cells
were said to break Metal1 spacing (M1.b) in the kit's deck. No run had
recorded that. ``make decap-fill-trial`` (commit d169d7c) ran the finishing
stage on a copy of the hold ECO database with sg13g2_decap_8 and
sg13g2_decap_4 in the same fill call as the plain cells, streamed the GDS and
gave it to sign-off's drc check alone. The database was the base of release
1.0, before the spare cells. The fill call takes the widest cell first, so
1,371 sg13g2_decap_8 and 5,760 sg13g2_decap_4 went in among 86,425 plain fill
cells, many of them against logic cells and against each other.

::

   PASS  drc          3 of 3 items passed, 1038 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
         note: density was not checked

The main deck's report held no M1.b marker, nor any other. So no neighbour,
row end or orientation needs keeping clear, and the flow now fills with
decaps first and plain fill after. The placer's fill command refuses a row
gap that no given master fits (DPL-0002 on a one-site gap), so the flow's
fill script places the decaps gap by gap and leaves the rest to the fill
command. Whether the decap-first fill is also clean was left to the whole run
of the new base (run 25).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - spare flop trial
     - release 1.1 base
   * - spare cells
     - none
     - 1,053 in 81 groups
     - 810 in 81 groups
   * - setup at placement, ideal clocks (ns)
     - +0.183
     - +0.006
     - -0.373
   * - setup at global route after repair (ns)
     - +0.483
     - not run
     - +0.456
   * - global route overflow after repair (tracks)
     - 22
     - not run
     - 18
   * - decap cells
     - none
     - none (decap trial: 7,131)
     - 88,321

Not run: the decap trial was not timed at sign-off, and only drc was run on
it.
