Runs
====

One row for each run that decided something. Slack is setup at the slow
corner (1.08 V, 125 °C) with 5 % derates and 210 ps uncertainty, ideal clocks
and placement parasitics, unless the row says otherwise. Overflow is the
global placer's final overflow. Area is cells and SRAMs. A record of cause and
fix stands beside each numbered run.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 10 10 8 10 8 14

   * - run
     - change
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (µm²)
   * - 01
     - first placement, KERNEL_TERMS 4, balanced synthesis, no repair
     - global placement
     - -1.306
     - -38.88
     - not run
     - 0.0950 (derivative 0.0956)
     - not run
     - 1,244,040
   * - 02
     - reference input register, registered ring read, LMS apply stage,
       KERNEL_TERMS 3, port buffers and design repair after placement
     - global placement
     - -1.112
     - -22.60
     - not run
     - 0.097
     - not run
     - 1,206,547
   * - 03
     - reset copies per region, synthesis buffers removed, timing repair
     - global placement
     - -1.934
     - -63.22
     - not run
     - 0.097
     - not run
     - 1,205,090
   * - 04
     - synchronous resets in the lanes, timing repair without downsizing
     - global placement
     - -1.133
     - -12.04
     - not run
     - 0.097
     - not run
     - 1,207,853
   * - 05
     - synthesis for speed, shadow gate enables from registers
     - global placement
     - +0.236
     - 0.000
     - not run
     - 0.0966
     - not run
     - 1,250,523
   * - 06
     - core re-derived for 50 % after tree and repairs (2,099 x 1,312 µm),
       placement density 0.60
     - global placement
     - -0.421
     - -3.31
     - not run
     - 0.0966
     - not run
     - 1,238,341
   * - 07
     - placement density 0.75
     - global placement
     - +0.291
     - 0.000
     - not run
     - 0.0966
     - not run
     - 1,243,946
   * - 08
     - clock tree with the unit regions dropped and one buffer before each
       SRAM clock pin, repair at both corners, global route (slacks from
       global routes)
     - global route, 34,694 tracks over (stopped)
     - -0.919
     - -3.04
     - -0.054
     - 0.0966
     - not run
     - 1,267,807
   * - 09
     - one 54 µm pin channel under each table, all tables R0, wrappers fenced
       in their channels, free strip for cells of no region, new cells join
       the group of their neighbours (slacks from global routes)
     - global route, 5,976 tracks over (stopped)
     - -0.501
     - -5.18
     - +0.005
     - 0.0958
     - not run
     - 1,270,517
   * - 10
     - reset and scan enable leaf buffers drawn into the channels, wave band
       over the column blocked (slacks from global routes)
     - global route, 2,750 tracks over (stopped)
     - -0.834
     - -3.74
     - -0.041
     - 0.0963
     - not run
     - 1,261,674
   * - 11
     - Metal2 and Metal3 reserves lowered in the SRAM column box (0.0 and
       0.2), standard reserves restored outside it (slacks from global
       routes after repair)
     - detailed route, 194 tracks over at global route
     - +0.484
     - 0.000
     - +0.078
     - 0.0963
     - 749
     - 1,266,279
   * - 12
     - Metal5 straps half a row off the rails, the kit's via resistance,
       slew and hold margins in the repair at global route (slacks from
       extracted parasitics)
     - GDS, 465 tracks over at global route
     - +0.692
     - 0.000
     - +0.020
     - 0.0963
     - 0
     - 1,267,685
   * - 13
     - buffers on the scan_out ports after placement, reserves of 0.30 on
       Metal2 and Metal3 outside the column (slacks extracted)
     - GDS, 518 tracks over at global route after repair
     - +0.802
     - 0.000
     - +0.030
     - 0.0963
     - 0
     - 1,270,496
   * - 14
     - sink slew bound in the clock tree, reserves of 0.20 outside the
       column; whole sign-off (slacks from sign-off's extraction)
     - sign-off, SIGNOFF PASS
     - +0.820
     - 0.000
     - +0.066
     - 0.0963
     - 0
     - 1,268,028
   * - 15
     - core of 4,196 sites by 333 rows at the 50 % outline, tables paired
       across four shared pin channels (residual tables MX), flow run by hand
       (slacks after repair at global route)
     - GDS, 345 tracks over at global route (378 after repair)
     - +0.538
     - 0.000
     - +0.085
     - 0.0950 (derivative 0.0956)
     - 0
     - 1,267,916
   * - 16
     - one write buffer per channel at the mouths, three variants (rejected)
     - global route, 563 to 1,082 tracks over (stopped)
     - +0.230 to +0.442 (tree)
     - 0.000
     - +0.039 to +0.052 (tree)
     - 0.0958
     - not run
     - 1,271,441 to 1,274,790
   * - 17
     - 20.16 µm corridor west of the column for the write buses (slacks
       after repair at global route)
     - GDS, 296 tracks over at global route (182 after repair)
     - +0.513
     - 0.000
     - +0.061
     - 0.0950 (derivative 0.0956)
     - 0
     - 1,275,997
   * - 18
     - standard Metal2 and Metal3 reserves in the column (rejected)
     - global route, 630 tracks over (stopped)
     - not run
     - not run
     - not run
     - 0.0950 (derivative 0.0956)
     - not run
     - 1,268,483
   * - 19
     - ring node reset fix (new RTL freeze), the flow of run 17 through make;
       whole sign-off (slacks from sign-off's extraction)
     - sign-off, FAIL on one hold endpoint; 39 tracks over at global route
       (22 after repair)
     - +0.811
     - 0.000
     - -0.003
     - 0.0954
     - 0
     - 1,268,279
   * - 20
     - hold ECO on the routed database, constraints read after extraction;
       whole sign-off (slacks from sign-off's extraction)
     - sign-off, SIGNOFF PASS
     - +0.811
     - 0.000
     - +0.104
     - 0.0954
     - 0
     - 1,269,026
   * - 21
     - revision B ECO on run 20: wave_out to the north edge, corr output
       delay 3.9 ns; whole sign-off of revision B
     - sign-off, SIGNOFF PASS (30 checks, frozen included)
     - +0.811
     - 0.000
     - +0.104
     - 0.0954
     - 0
     - 1,269,026
   * - 22
     - make signoff from a clean checkout of 76a03e9, both revisions
     - sign-off, SIGNOFF PASS for both, all own checks passed
     - +0.811
     - 0.000
     - +0.104
     - 0.0954
     - 0
     - 1,269,026
   * - 23
     - signoff run --release on both configurations (release 1.0)
     - release, SIGNOFF PASS for both
     - +0.811
     - 0.000
     - +0.104
     - 0.0954
     - 0
     - 1,269,026
   * - 24
     - spare groups with a scan flop (rejected by constrained), then without;
       decap fill trial on the release 1.0 base
     - placement and early sign-off; drc on the trial GDS
     - -0.373
     - -1.962
     - not run
     - 0.0950 (derivative 0.0956)
     - 0 (trial)
     - 1,243,652
   * - 25
     - base with 81 spare groups and 88,321 decaps, revision B on it
     - sign-off, SIGNOFF PASS for both
     - +0.882
     - 0.000
     - +0.106
     - 0.0950 (derivative 0.0956)
     - 0
     - 1,274,720
   * - 26
     - make signoff from a clean checkout of 6db51fa, both revisions
       (release 1.1), 64.5 minutes
     - sign-off, SIGNOFF PASS for both, all own checks passed
     - +0.882
     - 0.000
     - +0.106
     - 0.0950 (derivative 0.0956)
     - 0
     - 1,274,720
   * - 27
     - signoff run --release on both configurations (release 1.1)
     - release, SIGNOFF PASS for both
     - +0.882
     - 0.000
     - +0.106
     - 0.0950 (derivative 0.0956)
     - 0
     - 1,274,720
   * - 28
     - metal revision M1: clip and ID cones on 85 spare cells, VDD feed;
       state bits merged beside their registers in the second layout
     - sign-off without record; all checks but record passed
     - +0.686 (first layout +0.118)
     - 0.000
     - +0.107
     - 0.0950 (derivative 0.0956)
     - 0
     - 1,274,720
   * - 29
     - VDD strap over the rows' west end east of the SRAM column; cause of
       the row-181 drop step
     - sign-off ir on the base and on M1
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1,274,720
   * - 30
     - metal revision M1, whole sign-off with --record
     - sign-off, SIGNOFF PASS (30 checks)
     - +0.686
     - 0.000
     - +0.107
     - 0.0950 (derivative 0.0956)
     - 0
     - 1,274,720
   * - 31
     - revision B on M1, whole sign-off with --record
     - sign-off, SIGNOFF PASS (30 checks)
     - +0.686
     - 0.000
     - +0.107
     - 0.0950 (derivative 0.0956)
     - 0
     - 1,274,720
   * - 32
     - make signoff from a clean checkout of f8ff303, four layouts (release
       1.2), 77 minutes
     - sign-off, SIGNOFF PASS for the base and both M1 variants; revision
       B's run killed for memory, PASS when run again
     - +0.686 (M1), +0.882 (base)
     - 0.000
     - +0.106
     - 0.0950 (derivative 0.0956)
     - 0
     - 1,274,720
   * - 33
     - signoff run --release on both M1 configurations (release 1.2)
     - release, SIGNOFF PASS for both
     - +0.686
     - 0.000
     - +0.107
     - 0.0950 (derivative 0.0956)
     - 0
     - 1,274,720
   * - 34
     - release 1.2 base timed at 5.882 ns, unchanged (sign-off slack,
       extracted)
     - sign-off timing checks, FAIL on setup
     - -0.378
     - -15.36
     - +0.106
     - 0.0950 (derivative 0.0956)
     - 0
     - 1,274,720
   * - 35
     - synthesis at 5.882 ns, flow of release 1.2 (sign-off slack,
       extracted)
     - routed, sign-off timing FAIL on SRAM reads
     - -0.086
     - -1.671
     - +0.100
     - not read
     - 0
     - 1,277,895
   * - 36
     - SRAM clock pins on the net above their leaf, delay buffer by
       measured advance (sign-off slack, extracted)
     - routed, sign-off timing checks PASS
     - +0.139
     - 0.000
     - +0.101
     - 0.0953
     - 0
     - 1,275,420
   * - 37
     - repairs keep the synthesized logic, second SRAM delay buffer, slew
       repair in the hold ECO (sign-off slack, extracted)
     - routed, sign-off timing checks PASS
     - +0.217
     - 0.000
     - +0.119
     - 0.0944
     - 0
     - 1,280,208
   * - 38
     - 170 MHz base: TopMetal1 VDD straps over both ends of the rows, worst
       static VDD drop 2.97 to 1.52 mV
     - finished layout; sign-off power, ir and grid
     - +0.064 (flow's final report)
     - 0.000
     - +0.076
     - 0.0953
     - 0
     - 1,277,835
   * - 39
     - spare plan of the 170 MHz base: nand4, nor4 and a flop on the clk
       tree in every group, 20 groups in the pin channels and the south
       strip; input port nets kept from repair until the antenna repair
     - sign-off placement, structure, equiv, rtl, crossings, clocks,
       electrical, constrained, slack, routing and antenna, all passed
     - +0.159
     - 0.000
     - +0.116
     - 0.0948
     - 0
     - 1,290,274
   * - 40
     - whole sign-off of gavdos_lin_170 and gavdos_lin_170-revb with
       --record, layouts of b9dcc5a
     - sign-off, SIGNOFF PASS for both (29 and 30 checks)
     - +0.160 (revision B +0.099)
     - 0.000
     - +0.115
     - 0.0954
     - 0
     - 1,296,059
   * - 41
     - make signoff from a clean checkout of 5546ad6 (both layouts rebuilt,
       both whole runs, every own step)
     - sign-off, SIGNOFF PASS for both, every own step passed (51.5 min)
     - +0.160 (revision B +0.099)
     - 0.000
     - +0.115
     - 0.0954
     - 0
     - 1,296,059
   * - 42
     - signoff run --release on gavdos_lin_170 and gavdos_lin_170-revb
     - release, SIGNOFF PASS for both, nothing open
     - +0.160 (revision B +0.099)
     - 0.000
     - +0.115
     - 0.0954
     - 0
     - 1,296,059
   * - 43
     - release 2.0's sign-off power (run 41) summed by cell kind, unit and
       register group: 61.5 mW, 18.8 mW of it in registers that hold
       through a load enable
     - power report
     - +0.160
     - 0.000
     - +0.115
     - 0.0954
     - 0
     - 1,296,059
   * - 44
     - gated RTL (405337c, 54 clock gates), whole flow; sign-off timing,
       clocks, electrical and power: 40.1 mW, sens_valid paths miss
       (a gate enable from a port); ff367e8 keeps the received code ungated
     - final, sign-off timing -0.138 (405337c), -0.016 (ff367e8)
     - -0.138
     - -0.318
     - +0.110
     - not kept
     - 0
     - not kept
   * - 45
     - tree builder's skew bound 0.45 ns (0.6 and 0.35 tried from the same
       placement), counter gate on its counters' loads; sign-off timing,
       clocks, electrical and power: 40.4 mW, own clock figures pass
     - final, sign-off timing
     - +0.198
     - 0.000
     - +0.070
     - 0.0950
     - 0
     - 1,299,163
   * - 46
     - whole sign-off of gavdos_lin_170 and gavdos_lin_170-revb with
       --record, layouts of 3836c4c
     - sign-off, SIGNOFF PASS for both (29 and 30 checks), 40.43 and
       40.46 mW
     - +0.198 (revision B +0.100)
     - 0.000
     - +0.070 (revision B +0.119)
     - 0.0950
     - 0
     - 1,299,163
   * - 47
     - make signoff from a clean checkout of f53fed7 (both layouts rebuilt,
       both whole runs, every own step), and .ci/run on a clean clone
     - sign-off, SIGNOFF PASS for both, every own step passed (58.2 min);
       CI 18 of 18 (250 s)
     - +0.198 (revision B +0.100)
     - 0.000
     - +0.070 (revision B +0.119)
     - 0.0950
     - 0
     - 1,299,163
   * - 48
     - signoff run --release on gavdos_lin_170 and gavdos_lin_170-revb
     - release, SIGNOFF PASS for both, nothing open
     - +0.198 (revision B +0.100)
     - 0.000
     - +0.070 (revision B +0.119)
     - 0.0950
     - 0
     - 1,299,163
   * - 49
     - compact derivative, first floorplan and placement from the plan:
       301 rows, die 2,140,074 µm², then the whole flow unchanged
     - routed; flow's final setup +0.127, hold +0.082; own clock figures
       fail (SRAM advance 0.360 ns)
     - -1.138
     - -56.51
     - +0.082 (flow, fast)
     - 0.0964
     - 0
     - 1,296,200 (62 %)
   * - 50
     - derivative: SRAM clock pins short of the least advance one more tree
       level up, delay buffers sized to fit; builder skew bound 0.35 ns tried
     - routed; own clock figures pass (SRAM advance 0.370 to 0.483 ns, skew
       0.543 ns)
     - -1.138
     - -56.51
     - +0.059 (flow, fast)
     - 0.0964
     - 0
     - 1,296,200 (62 %)
   * - 51
     - derivative: base laid out against 3.9 ns corr outputs after revision
       B missed by 0.104 ns; first whole sign-off; port-named tie net
       renamed; hold ECO repairs setup
     - sign-off, SIGNOFF FAIL (structure, slack -0.042 ns on sens_valid,
       record), 39.33 mW; after the fixes the flow's final setup +0.069
     - -0.524
     - -48.35
     - +0.100 (flow, fast)
     - 0.0956
     - 0
     - 1,293,533 (62 %)
   * - 52
     - whole sign-off of gavdos_lin_170c and gavdos_lin_170c-revb with
       --record, layouts of 6779b6b
     - sign-off, SIGNOFF PASS for both (29 and 30 checks), 39.33 and
       39.38 mW
     - +0.195
     - 0.000
     - +0.121
     - 0.0956
     - 0
     - 1,293,533 (62.3 %)
   * - 53
     - make signoff (387821b) and make signoff-compact (5f9b29f) from clean
       checkouts, and .ci/run on a clean clone
     - sign-off, SIGNOFF PASS for all four, every own step passed (53.3 and
       50.6 min); mainline DEFs equal to run 46's; CI 24 of 24 (368 s)
     - +0.195 (mainline +0.198)
     - 0.000
     - +0.121 (mainline +0.070)
     - 0.0956
     - 0
     - 1,293,533
   * - 54
     - signoff run --release on gavdos_lin_170c and gavdos_lin_170c-revb
     - release, SIGNOFF PASS for both, nothing open
     - +0.195
     - 0.000
     - +0.121
     - 0.0956
     - 0
     - 1,293,533
   * - 55
     - metal fill as the last stage, trials of fill shapes on both products,
       the kit's density rules in sign-off, keep-out beside critical wires
     - fill and sign-off drc, TM2.c fails alone with the final shapes
     - revision B +0.100 (sign-off), -0.040 from the fill (router)
     - 0.000
     - +0.070
     - 0.0950 (derivative 0.0956)
     - 1 (TM2.c)
     - 1,299,163 (derivative 1,293,533)
   * - 56
     - make signoff and make signoff-compact from clean checkouts of 80e22d2,
       density rules on; .ci/run on a clean clone
     - sign-off, SIGNOFF OPEN for all four on TM2.c alone, every own step
       passed; CI 25 of 25
     - +0.100 (mainline revision B), +0.195 (derivative)
     - 0.000
     - +0.070 (derivative +0.121)
     - 0.0950 (derivative 0.0956)
     - 1 (TM2.c)
     - 1,299,163 (derivative 1,293,533)
   * - 57
     - signoff run --release on all four levels
     - release, SIGNOFF FAIL for all four on TM2.c alone, every other check
       passed, nothing left unrun
     - +0.100 (mainline revision B), +0.195 (derivative)
     - 0.000
     - +0.070 (derivative +0.121)
     - 0.0950 (derivative 0.0956)
     - 1 (TM2.c)
     - 1,299,163 (derivative 1,293,533)
   * - 58
     - sign-off of record without the density deck and a density
       configuration per level (b6d9d43): make signoff and make
       signoff-compact from clean checkouts, revision B's groups again
       after the out-of-memory killer ended their whole runs
     - sign-off, SIGNOFF PASS for all four; density configurations drc OPEN
       on TM2.c alone; filled DEF and GDS equal to run 56's
     - +0.100 (mainline revision B), +0.195 (derivative)
     - 0.000
     - +0.070 (derivative +0.121)
     - 0.0950 (derivative 0.0956)
     - 0
     - 1,299,163 (derivative 1,293,533)
   * - 59
     - signoff run --release on all four configurations of record
     - release, SIGNOFF PASS for all four, nothing open, nothing left unrun
     - +0.100 (mainline revision B), +0.195 (derivative)
     - 0.000
     - +0.070 (derivative +0.121)
     - 0.0950 (derivative 0.0956)
     - 0
     - 1,299,163 (derivative 1,293,533)
   * - 60
     - release 1.2's base with M1 (c582ee7) in the mission window at 7.142 ns
     - sign-off power only: 54.1 mW, 96.6 pJ per corrected sample; window
       check and its case passed
     - not timed
     - not timed
     - not timed
     - release 1.2's
     - not run
     - release 1.2's
   * - 61
     - derivative with one residual table: first floorplan (290 rows, die
       1,984,983 µm²), LMS strip over the column, first global route and
       local densities
     - whole sign-off, all checks passed but record (no row yet), 40.5 mW;
       own clock figures fail (skew 0.732 ns); global route 495 and 331
       tracks over
     - -0.944
     - -110.12
     - +0.077 (flow, fast)
     - 0.0961
     - 0
     - 1,128,436
   * - 62
     - derivative: SRAM advance at most 0.47 ns at the tree, clock pin under
       the sinks' centroid, 56 µm residual channel
     - whole sign-off of both levels with --record, SIGNOFF PASS (29 and 30
       checks), setup +0.179 ns; skew 0.541 ns; west-edge port buffers found
       far from their pins
     - +0.179 (sign-off)
     - 0.000 (sign-off)
     - +0.097 (sign-off)
     - not kept
     - 0
     - 1,171,989 (sign-off)
   * - 63
     - derivative: west-edge port buffers at their pins, SRAM clock trim in
       the hold ECO; corridor extension, LMS pick multiplexers outside the
       strip, buffers at the mouths, global-route estimate and a 0.30 ns
       tree bound tried and dropped
     - routed; own clock figures pass (skew 0.589 ns, SRAM advance 0.410 to
       0.448 ns); global route 208 tracks over after repair
     - -0.707
     - -79.99
     - +0.105 (flow, fast)
     - 0.0949
     - 0
     - 1,128,320
   * - 64
     - whole sign-off of gavdos_lin_170m and gavdos_lin_170m-revb with
       --record, layouts of c0cde12
     - sign-off, SIGNOFF PASS for both (29 and 30 checks), 40.78 and
       40.82 mW
     - +0.126
     - 0.000
     - +0.131
     - 0.0949
     - 0
     - 1,169,551 (sign-off)
   * - 65
     - make signoff-single, releases 2.2 and 3.1 rebuilt and CI, each from a
       clean clone of 02429c6
     - sign-off, SIGNOFF PASS for both, 41 of 44 own steps (power breakdown
       mended in 5bf2268 and passed); 2.2 and 3.1 byte-equal; CI 34 of 34
       (560 s)
     - +0.126
     - 0.000
     - +0.131
     - 0.0949
     - 0
     - 1,169,551 (sign-off)
   * - 66
     - signoff run --release on both derivative configurations
     - sign-off, SIGNOFF PASS for both, release true, nothing unrun
     - +0.126
     - 0.000
     - +0.131
     - 0.0949
     - 0
     - 1,169,551 (sign-off)
   * - 67
     - LMS swap mend in both RTL sets with directed tests, hand-off views
       with propagated clocks and extraction, clock figures with OCV, tree
       stage within the fanout limit, lanes fixed at their released places;
       new layouts of every product, figures of record written with --record
       --only
     - routed and filled, all three products and revisions B; clock figures
       miss the skew with OCV on every level (0.632, 0.634, 0.642 ns) and the
       SRAM advance on two (0.298, 0.360 ns)
     - +0.091 (mainline, sign-off)
     - 0.000
     - +0.106
     - 0.0950
     - 0
     - 1,310,204 (mainline, sign-off)
   * - 68
     - make signoff, make signoff-compact and make signoff-single from clean
       clones of 7a020ec and 2499b27, side by side; mission-mode power and
       the failed own steps again at c55e35b
     - sign-off, SIGNOFF PASS for all six levels (compact revision B run
       again alone after the kernel ended it for memory); clock figures
       open as listed; hand-off views compared with sign-off
     - +0.091 (mainline)
     - 0.000
     - +0.106
     - 0.0950
     - 0
     - 1,310,204 (mainline, sign-off)

Trial synthesis
---------------

The first synthesis of the whole RTL, at the slow corner with registers kept,
gave these counts. The architecture sets ``KERNEL_TERMS`` to the value whose
count without synthesis buffers lies nearest the planned 31,000, which is 3.
The speed build that the flow uses since run 05 is listed for comparison.

.. list-table::
   :header-rows: 1

   * - build
     - KERNEL_TERMS 4
     - KERNEL_TERMS 3
   * - balanced, cells without buffers and ties
     - 39,232
     - 34,214
   * - balanced, all cells
     - 40,407
     - 35,399
   * - speed, cells without buffers and ties
     - 43,693
     - 38,731
   * - speed, standard-cell area without buffers, ties and SRAMs (µm²)
     - 614,520
     - 558,672

Outline
-------

From the routed layout of run 14: standard cells without fill and decap
693,349 µm², SRAMs 574,679 µm², together 1,268,028 µm². At 50 % utilization
and 1.6:1 this gives a core of 2,536,056 µm², 2,014.5 x 1,259.0 µm, or
2,016 x 1,260 µm rounded to whole sites and rows. The block as built has a
core of 2,099.04 x 1,311.66 µm (46.1 %) and a die of 2,119.20 x 1,334.34 µm,
derived before the tree and repairs, which added less than allowed for.

