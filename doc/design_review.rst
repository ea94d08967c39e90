Gavdos-LIN design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported faults with a failing case each. A second
reading of the plan added five cases, and the specification was reviewed the
same way after it changed the plan. Every fault below is fixed in the
specification unless the row says otherwise, and each names the testbench run
(``+test=NAME``) or flow run that covers it.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Swap mixes two coefficient sets in one word, because linear, square and
       cross products used the coefficients in one stage and the cube product
       in the next
     - high
     - Every coefficient product is formed from R3 in one stage. The active set
       loads at the edge that moves the marker word into R3, so the marker
       word is the first on the new set.
     - ``swap``: words before, at and after a swap in all four lanes, markers
       in consecutive words
   * - R2
     - LMS pairs a picked sample with whichever reference arrives next, so a
       lost reference shifts every later pair and one phase may train forever
     - high
     - ref_start marks each pick, the phase advances per completed pair, a
       timeout ends an unpaired pick, a reference with no open pick is
       dropped, both are counted, ref_ready is 1 out of reset.
     - ``lms``: references after varied delays, a missing and an extra one,
       each phase's residual changes
   * - R3
     - The interpolator runs after reset on unloaded SRAM, and a finished set
       stays complete after later table writes
     - high
     - INTERP_EN resets to 0. Every ring table write clears the complete flag,
       and the next update uses the new contents.
     - ``tables``: markers during a table load keep the identity set, a write
       in mid-update is carried by the next swap
   * - R4
     - A reset of one domain corrupts a table word (ring reset clears the held
       word while the core still sees the request, or a core reset lands in
       the SRAM's setup window)
     - high
     - Held request words have no reset, and the core copies them on the
       request edge. Both resets are synchronized on both edges, so no SRAM
       input changes between clock edges.
     - ``ring_reset``: ring reset in each cycle of a table write, then
       read-back
   * - R5
     - A ring access during a core reset is never answered, and the stale
       request runs after the release
     - high
     - The ring node answers core accesses with status 1 while its copy of the
       core reset is set, withdraws an open request, and the core acts only on
       a request that rises after its release.
     - ``ring``, ``core_reset``: accesses during and just after a core reset
   * - R6
     - A ring write granted between the LMS read and write-back of a residual
       word is lost
     - medium
     - The LMS apply holds the tables from its read to its last write, and the
       ring waits. The outcome is stated in *Gavdos-LIN interface*.
     - ``rmw``: a ring write to the bin under update in each cycle of the
       apply window
   * - R7
     - The complete flag leads the last shadow write, so a marker in that
       cycle swaps in a set with one stale coefficient
     - medium
     - The flag travels through the same registers as the broadcast bus.
     - ``swap``: a marker in each cycle around the end of an update
   * - R8
     - SRAM input hold is not budgeted (0.85 to 1.05 ns required at the slow
       corner against about 0.3 ns of flop clock-to-output)
     - medium
     - A_BM is tied to all ones, each SRAM is clocked early within the skew
       target, and hold delay cells are budgeted in the pin channels.
     - Run 14: hold met on all 1,112 SRAM input pins, worst +0.168 ns at the
       fast corner and +0.396 ns at the slow one, with the SRAMs clocked about
       0.3 ns early
   * - R9
     - Revision B's 3.9 ns output delay is not enforced by sign-off, because
       the locked corr_* budget of 3.2 ns binds first
     - medium
     - Revision B's SDC states 3.9 ns, and the project's own ECO check fails on
       any lower corr_* output delay.
     - ``make check-revb-sdc``, seen to fail on an SDC at 3.2 ns
       (``make check-revb-sdc-case``). A development run showed that the
       3.2 ns SDC with a project corr_* entry at 3.9 ns still passes
       sign-off's sdc check, so the own check is needed
   * - R10
     - Clock insertion delay may exceed 2.7 ns from a mid-row entry
     - medium
     - Clock entry near the sinks' centroid, trunk on Metal4 and Metal5 with
       strong buffers, insertion and skew measured by the project's own
       script over every register and SRAM clock pin.
     - Run 14: 1.498 ns insertion and 0.484 ns skew over every register and
       SRAM clock pin, from the project's own script
   * - R11
     - The cell ceiling of 62,000 lets a netlist of up to 93,000 cells pass
     - medium
     - Not adopted. The ceiling is twice the estimate on purpose, and
       KERNEL_TERMS is set from the count without synthesis buffers.
     - Trial synthesis counts for KERNEL_TERMS 3 and 4 in the run table

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The reference converter samples at one point of the cycle for every
       pick, so three of the four phases are compared with a value taken up to
       5.36 ns away, and the ADC's own latency is not allowed for
     - high
     - New output ref_phase (valid with ref_start) selects the converter's
       sampling instant, and REF_DELAY sets the number of cycles from
       ref_start to the picked word.
     - ``lms``: the converter model samples the picked phase of the word
       REF_DELAY cycles later
   * - S2
     - The LMS repeats the same correction after every pair of a chirp, since
       the active set changes only at a marker, so it overshoots at the swap
     - high
     - Corrections are accumulated over N pairs per phase while one set is
       active, and their mean, scaled by the step, is applied once at the swap
       to the bin that set used. Corrections measured on the identity set are
       discarded.
     - ``lms``: residual change equals the apply formula, once per set
   * - S3
     - A complete set ignores later sensor codes, so a chirp can run on the
       coefficients of an old temperature, and a set can be computed from the
       reset codes
     - medium
     - A code that differs from the shadow set's code clears the flag and a
       new update runs. No update starts before the first code.
     - ``sensor``
   * - S4
     - A reference that arrives after its pick timed out is paired with the
       next pick, and every later pair stays shifted by one
     - medium
     - After a timeout, and after a core reset, the unit stays quiet for
       REF_QUIET cycles and drops every reference.
     - ``lms``: a late reference after a timeout is dropped and counted
   * - S5
     - The asynchronous assertion of rst_n is sampled by running logic, so a
       table write can land with a partly cleared address, and the ring node
       can see the core reset at a ring_clk edge
     - high
     - Both resets are synchronized on both edges, and the ring node's copy of
       the core reset passes a two-flop synchronizer with no asynchronous set.
     - ``core_reset``, ``both_resets``: resets at minimum length from traffic

Review of the specification
---------------------------

The specification changed the plan in four places (LMS apply per set, sensor
codes between updates, resets synchronized on both edges, ref_phase and
REF_DELAY), so it was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - Both resets low, ring released first. A request that rises as the core
       leaves reset is either never acknowledged (the ring stalls) or done and
       answered with status 1
     - high
     - The ring node's copy of the core reset is set by a ring reset until the
       synchronizer has passed the core's state, and the core acts only on a
       request it has seen low after its release.
     - ``both_resets``
   * - T2
     - A ring reset during a slow core access lets the next request receive
       the earlier access's response
     - high
     - A request that falls before the acknowledge is finished without one, and
       the node's acknowledge synchronizer resets to 1.
     - ``ring_reset``
   * - T3
     - The first access after a release meets the node's late copy of the
       core reset, or the ring's unsynchronized edges, and a sensor code taken
       at the reset entry edge is lost
     - medium
     - The edges at which each domain enters and leaves reset are stated, a
       core access is served once CORE_IN_RESET reads 0, and the sensor must
       offer a code again after a core reset.
     - ``core_reset``, ``ring_reset``
   * - T4
     - A second update starts while the first one's flag is still on the
       broadcast bus, so a set can be computed before the LMS apply
     - medium
     - An update counts as running until its flag is set.
     - ``workload``, ``lms``
   * - T5
     - The LMS loop oscillates for STEP_SHIFT of 2 or less, because an apply
       reaches the output one set late
     - medium
     - Not changed in hardware. The stability condition (STEP_SHIFT of 3 or
       more) is stated, and the reset value is 4.
     - ``lms`` runs at STEP_SHIFT 4
   * - T6
     - A code accepted at the edge that starts an update is lost for a whole
       chirp
     - medium
     - The update takes a code accepted at its request edge as its own.
     - ``sensor``
   * - T7
     - A write finished just before a core reset is answered with status 1
     - medium
     - Status 1 is defined as an access that met a core reset, whose write may
       or may not have been done.
     - ``ring``
   * - T8
     - The update length was only bounded, so a marker near the end of an
       update could swap or skip, and no bit-exact model could follow
     - medium
     - The exact timing from the request edge to the flag is stated.
     - ``swap``
   * - T9
     - The data word of a discarded write header is taken as a new header
     - low
     - It is discarded with its header.
     - ``ring``
   * - T10
     - With KERNEL_TERMS = 3 the square residual learns without feedback and
       drifts to saturation
     - low
     - The square field is neither accumulated nor changed with three terms.
     - Not checked: with three terms the bench ignores the square field of
       residual read-backs (listed in the verification note)

The review also named five ambiguities (the reference sample's format,
ref_phase against PAIR_COUNT, whether a low-half write clears the flag, which
staging register is meant, and same-edge cases of swaps and references). Each
is now settled in the specification.

Reading of the landed work
--------------------------

A reading of the landed work after run 14 (README, documents, run records,
scripts, bench and the two layout pictures) found the cases below. Rows L4
to L6 changed the bench, and L6 also the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - The SRAM column of run 14 needs about 1,310 µm of core height (eight
       tables, eight pin channels, the wave band and the south strip),
       against the 1,259 µm that 50 % utilization at 1.6:1 gives
     - high
     - The tables of each phase face each other across one shared channel,
       the residual table mirrored, so four channels serve eight tables. The
       core is 333 rows by 4,196 sites and the pairs fit with the band and
       the south strip unchanged (Floorplan and clocking). The new floorplan
       was reviewed on its own (rows F1 to F10).
     - Runs 15 to 18, the floorplan check and sign-off's die area goal
   * - L2
     - Global route overflow of 147 to 708 tracks in runs 08 to 14, at the
       column's edge and held down by lowered reserves
     - medium
     - Counted at the cause: of 1,134 nets that cross the column's east
       edge, 429 are table read data, but the overflow left in run 14 lay in
       the 10 µm west of the tables, on write data nets that load the same
       bit in every channel. Buffers per channel at the mouths made it worse
       (run 16). A 20.16 µm corridor west of the column carries those trunks
       (run 17). The column keeps Metal2 without reserve, since the standard
       reserve there overflowed by 630 tracks (run 18).
     - Runs 15 to 18; global route overflow 296 tracks, 182 after repair,
       routed with no violation
   * - L3
     - The outline was derived before the tree and repairs and fixed in
       micrometres, so the core came out at 46.1 %
     - medium
     - The outline is derived once, from the routed area at RTL freeze, and
       the settings give the core in sites and rows. The floorplan check
       reports utilization, aspect ratio and die area of the final layout.
     - ``make signoff-floorplan`` on the final DEF; sign-off's die area goal
   * - L4
     - Two mutants survived every run: the test pin of lane 1's shadow gate
       for c1 held at 0, and DROP_COUNT wrapping past 65535 instead of
       stopping. No run raised test_mode with scan_en low, and none counted
       past 65535
     - low
     - The specification (Modes and scan) and the interface note (Test mode)
       state what the gated registers load with test_mode high and scan_en
       low, and the model follows it. Two runs were added, one in test mode
       after a complete update and one that drives DROP_COUNT and SKIP_COUNT
       past 65535. The test pin of lane 3's c4 shadow gate stays unchecked,
       because its register already holds the word that test mode loads.
     - ``test_mode``, ``counters``: both mutants caught, 30 of 30 and 20 of
       20 in the bench-findings run of 2026-12-23
   * - L5
     - Six outcomes were open in the interface note or not checked: the status
       of a bad address during a core reset, the status of a write to a
       read-only register, LMS_EN cleared during a pick, overrun with a write
       header, ref_phase between picks and the square residual field with
       three terms (T10). The restart after a miss was accepted anywhere in a
       window of three edges
     - medium
     - The interface note states each outcome: status 2, status 0, the pick
       runs to its end, the header and its data word are discarded, ref_phase
       changes only at the edge after a pairing reference, and the square
       field stays as the specification gives. The bench checks each exactly,
       and the restart at edge E + REF_QUIET + 2.
     - ``ring``, ``lms``, and every run for ref_phase and residual read-backs
   * - L6
     - The ring reset run made its first access two ring_clk cycles after the
       domain left reset. A core read in the first cycle after a ring reset is
       answered with status 1, and RING_STATUS reads CORE_IN_RESET = 1 there,
       against the specification's rule that the first access after either
       release is served normally
     - medium
     - Fixed in the RTL, with the failing run as the reason: the ring node's
       copy of the core reset now restarts as out of reset after a ring
       reset, and a core in reset is still seen before any request can rise
       (Resets). The RTL freeze moved to that commit.
     - ``ring_reset``: a write and an ID read in the first cycle after six
       ring resets. The read failed before the fix with status 1
   * - L7
     - The Size section gives the planned 31,000 cells and a lane share of
       about 60 % of the standard-cell area, while synthesis gives 38,731
       cells without buffers and ties and the lanes hold 49 % of the area
     - low
     - The Size section gives the synthesized count per unit and a reason for
       each step from the plan: the estimate (+3,151), registers kept (+526)
       and the speed goal (+4,054). The ceiling of 62,000 is unchanged.
     - ``make cell-counts``, seen to fail on an instance of no unit and on a
       cell missing from the Liberty (``make cell-counts-case``)
   * - L8
     - The CI script, the makefile and the README name the synthesis, router
       and equivalence tools, so a change of tools reaches beyond the tool
       layer
     - low
     - The tool check is ``make tools-check`` in the tool layer, and CI calls
       it. The equivalence step is ``make equivalence`` (``ci-equivalence``
       in CI, outputs in build/equivalence).
     - A search for the four tool names outside the tool layer and build/
       finds nothing. ``make tools-check`` was seen to fail, naming the
       commands, with two of them set to names that do not exist
   * - L9
     - Sign-off passes without the kit's density rules, because the block
       carries no metal fill, and no document says so
     - medium
     - Not changed in the block. Fill and density are left to the chip, and
       the README's open items and the integration notes (Metal fill) list
       density as unchecked.
     - Not checked in releases 1.0 to 2.1. From releases 2.2 and 3.1 the
       block is filled, and each level's density configuration runs the
       density rules on its GDS: every rule is met but the global TopMetal2
       density, which only the chip can meet (runs 55 and 58)
   * - L10
     - The checks that rest on the floorplan (SRAM input hold, clock
       insertion and skew, static IR drop, scan shift, four-state reset) were
       last run on the old outline
     - medium
     - Each was run again on the layout at the new outline (run 20) and on
       revision B (run 21): sign-off's hold check, whose endpoints include
       every SRAM input pin, at +0.104 ns at the fast corner; clock insertion
       1.451 ns and skew 0.473 ns over every register and SRAM clock pin;
       static IR drop 0.12 % with the same TopMetal2 feed points; scan shift
       through all eight chains and the four-state reset check passing.
     - Whole sign-off runs 20 and 21, ``make clock-figures``,
       ``make signoff-scan-shift``, ``make four-state``

Review of the floorplan at the 50 % outline
-------------------------------------------

The new floorplan section was reviewed by a reviewer who had no part in it
and was given only the requirements and that section. The reviewer worked
cases by hand from the section's figures and the kit's SRAM and cell views,
without the scripts, layouts or run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - A revision B corrected-sample output (3.9 ns output delay) would miss
       setup by about 0.3 ns if the clock insertion delay reached the
       specification's 2.7 ns, and the ECO may not change the tree
     - high
     - No new ceiling was needed: the base tree's insertion delay is
       1.451 ns (clock figures of the base, run 19), which leaves the 3.9 ns budget
       about 0.9 ns by the reviewer's own arithmetic. Revision B's outputs
       are timed by sign-off against its own SDC.
     - Clock figures script; revision B's sign-off run
   * - F2
     - Cells added after placement (SRAM clock buffers, hold cells, tie
       cells, repeaters) have a neighbour outside the channel, so the stated
       rule keeps them out of it, against the later statement that hold cells
       sit in the channels
     - medium
     - The section now gives the rule the flow applies: an added cell joins a
       channel when all its neighbours or all its loads lie in it.
     - Floorplan check of channel contents on the placed layout
   * - F3
     - adc_frame and corr_frame have no pin position
     - medium
     - Stated: each follows lane 0's samples on its edge.
     - Floorplan check of pin edges
   * - F4
     - The die is 1.587:1 and only the core is 1.6:1
     - medium
     - Stated that the ratio is the core's, with equal margins in sites and
       rows on each pair of sides; a 1.6:1 die would need margins that the
       die area limit or the power ring does not leave.
     - Floorplan check (aspect within 2 %)
   * - F5
     - Most Metal1 rails have no stated path to the grid, since rails and
       Metal5 straps both run east-west
     - medium
     - The grid already joins the rails to the TopMetal1 straps by via
       stacks at every crossing; the section now says so.
     - Sign-off's grid check (each supply net in one piece)
   * - F6
     - The block's share of the 3 % IR drop is not given
     - medium
     - The specification's limit is 3 % per rail for the block as its own
       level, and the block drops 0.14 % from the assumed TopMetal2 feeds (run 19).
       The chip's drop to those feeds adds to it and is budgeted at the top
       (integration notes).
     - Sign-off's ir check
   * - F7
     - The utilization as built (50.02 %) has no stated tolerance
     - low
     - Stated: the check accepts 5 points either side of 50 %.
     - Floorplan check
   * - F8
     - The reason given for the hold cells at the SRAM inputs was backwards
     - low
     - Corrected: they meet the SRAMs' own input hold times.
     - Sign-off hold slack at the SRAM pins (R8)
   * - F9
     - The clk pin is not near the centroid of its sinks in y
     - low
     - Reworded: it sits under their east-west centroid.
     - Clock figures script
   * - F10
     - The core at 50 % and 1.6:1 is 2,014.4 µm wide, not 2,014.5 µm
     - low
     - Corrected; rows and sites are unchanged.
     - Floorplan section

The review also named ambiguities. The wave bus bit order on both edges,
the pin order of the frame markers and the end of lane 3's corrected samples
short of the revision B span are now stated in the section, and the unit
regions are stated to be guides. The Metal3 exception in the column box was
removed from the text, since it equalled the standard reserve. The strip
heights and widths follow from the unit areas in the flow's region script and
are not repeated in the specification.

Revision B
----------

Revision B was checked against the plan's row R9 (above) and the cases below,
found while its scripts were written on a development copy of the base.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - B1
     - The antenna repair of the ECO takes every net from its global route.
       It found 201 of the base's routed nets faulty and bridged them, three
       clock nets among them, although the detailed wires of the base pass the
       antenna check
     - high
     - The repair runs only when the antenna check of the detailed wires
       finds a fault. Where it has to run, it still bridges those base nets,
       and the frozen check then counts them as rerouted.
     - Sign-off's frozen check on the development base: clock tree unchanged,
       72 nets rerouted. The repair itself did not run there
   * - B2
     - wave_out pins that keep the north edge but swap two bits, or a pin
       that moves with them, pass sign-off's pin checks, which must allow
       wave_out to change
     - medium
     - The own pin check compares revision B's DEF with the base's: wave_out
       on the north edge in the kept span and the east third, on Metal2, in
       bit order from the west, and every other pin, the die, the rows and
       the SRAMs unchanged.
     - ``make check-revb-pins``, seen to fail on two swapped bits and on a
       moved corr_frame pin (``make check-revb-pins-cases``)
   * - B3
     - The constraints of revision B source the base's, so a hand-off SDC
       copied as it stands names a file the receiver lacks, and the Liberty
       views would be timed with the driving cells of the sourced file
     - medium
     - The hand-off writes each mode's SDC with the sourced file written out
       in its place, and the views are timed from that copy without its
       driving cells.
     - ``make handoff-revb`` on the development base, reading the written
       files. Since release 1.1 the hand-off SDC files of both revisions are
       generated with every budget's reference pin by name and read alone in
       a new timer session (``make handoff``, three bad cases)
   * - B4
     - The 3 % goal held the instance count of the development copy of the
       base (47,260). On the re-floorplanned base the bound is off by the
       change in cell count
     - low
     - The count is taken from the ECO's summary report of the new base
       (47,429 instances without fill, run 20) and written into the goal with
       its source.
     - Sign-off's goals check on revision B

Release 1.1
-----------

Release 1.1 adds what a tapeout hand-off carries to the base: spare cells,
decoupling and stand-alone hand-off constraints. The RTL, the locked limits,
the outline and the pins are those of release 1.0. The rows below are the
cases that changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A metal-only fix after tapeout has no gate to use, since the layout
       holds none beyond the netlist's
     - high
     - 81 fixed groups of eight gates with their own ties, on a grid of at
       most 150 µm over the logic east of the SRAM column, placed before the
       first global placement (specification, Floorplan and clocking).
     - Floorplan check (group count, ties, open outputs, 133.8 µm to the
       farthest register), seen to fail on a missing and on a moved group
   * - S2
     - A spare scan flop with its clock pin tied low leaves 81 register clock
       pins with no clock, which sign-off's constrained check fails in both
       modes and no entry accepts
     - medium
     - The groups hold no flop. A fix that needs a register takes an
       existing one. The report lines are in run 24.
     - Early sign-off on the placed trial layout (run 24)
   * - S3
     - The scan stitcher takes every scan flop and stops on one whose clock
       reaches no port, and the placement stage did not restart when the
       spare script changed
     - low
     - The stitcher and the floorplan check skip spare cells by name, and
       the spare script is an input of the placement stage.
     - Placement and floorplan check of run 25
   * - S4
     - The finishing stage filled with plain cells only, on the strength of
       a Metal1 spacing fault that no run had recorded. The block then has
       no decoupling but the logic's own
     - medium
     - The decap fill trial passed the kit's deck (run 24). Every row gap that
       holds a decap gets one, and plain fill the rest. The placer's own
       filling refuses a gap that no decap fits, so the gaps are found by the
       flow's fill script.
     - Sign-off drc on the final layouts (run 25)
   * - S5
     - Revision B removes all fill, decaps included, and put back plain fill
       only, so it would have lost the base's decaps. Its instance count for
       the 3 % goal would have counted 88,321 decaps as cells
     - medium
     - The ECO refills with the base's fill script, and its count leaves
       fill and decaps out (47,859 with the spare cells, run 25). The decap
       places of the two revisions were compared in their DEF files and are
       equal.
     - Sign-off's goals and frozen checks on revision B (run 25)
   * - S6
     - The spare list for the chip's metal-only changes could drift from the
       layout
     - low
     - *Gavdos-LIN spare cells* is generated from the final DEF, and ``make
       signoff`` regenerates it and fails on any difference.
     - ``make spare-cells-check``, and a list with one cell a site off
       (``make spare-cells-case``)

   * - S7
     - The rails east of the SRAM column get VDD from one end only: the
       TopMetal1 VDD strap at x 817.48 µm lies west of the rows' start at
       x 819.84 µm and has no via to them, so each rail's first 73 µm is fed
       from the strap crossing at x 893.08 µm. With the new clock tree the
       first-level clock inverter (sg13g2_inv_16) sits on that stretch in row 181.
     - low
     - None in release 1.1. Metal revision M1 adds a TopMetal1 VDD strap over
       the rows' west end with via stacks to every rail. The 2.55 mV step in
       row 181 was traced in the drop analysis's own network: where two
       cells' VDD fingers overlap by 5 nm on the rail, the analysis slices
       Metal1 into a strip 5 nm wide and models it as 27.3 Ω across its
       length, and that strip was the only link of the stretch's 32 cells to
       the grid. The drawn rail is continuous, so the step belongs to the
       model, not to the layout. The east end of the rows (x 1,951 to
       2,024 µm) is fed from one side as well and keeps such strips. The
       170 MHz base builds a VDD strap over each end of the rows into its
       grid, and its worst VDD node lies between two straps.
     - sign-off ir of the base and of M1 (runs 29 and 30), and of the
       170 MHz base (run 38)

Findings on metal revision M1
-----------------------------

The M1 plan was reviewed by reading, by a reviewer with no part in it who
had the requirements, the plan and the release 1.1 project. Each fault was
checked against the layout and documents, and the plan carries its fix.
The make targets and configurations named below stay at release 1.2's
commit c582ee7.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1-1
     - The spare budget counted gates, not cell types. Bit 0 of R6 becomes a
       function of 16 inputs (15 two-input merges), a group merges with six
       cells, and lanes 2 and 3 draw on the same groups in the north row.
       Cutting y_r6[0]/D from its driver was outside the rule "only spare
       cells and tie nets are rewired".
     - high
     - Groups are handed to each cone whole, by cell type, before routing
       (three per lane, five for the ID read), and each tree is timed with
       its real wires. The rule names the changed register D pins.
     - Spare assignment table and setup slack of every changed path (runs 28
       and 30)
   * - M1-2
     - Sign-off's equiv check against a fresh synthesis of the patched RTL
       could meet multiplier cones that it cannot decide, and an undecided
       point fails.
     - medium
     - The reference is the base's synthesized netlist with the layout's
       cones (``make m1-reference``), proved against the patched RTL by the
       own proof. The fresh synthesis is compared with it register by
       register.
     - Sign-off equiv of both M1 variants, ``make m1-reference-equivalence``,
       ``make m1-synth-comparison``, ``make m1-equivalence`` and ``make
       revb-m1-equivalence`` (runs 30 to 32)
   * - M1-3
     - Revision B on M1 fails a keep list that holds pins and pin order, since
       it moves wave_out, and its repair steps (timing repair, antenna
       diodes) would add cells and break base_layers and the XOR.
     - medium
     - Revision B on M1 excepts wave_out, and ``eco/revb.tcl`` runs with
       ``REVB_FIXED_CELLS=1``, which stops the run if a repair or a diode is
       asked for.
     - Sign-off frozen of ``gavdos_lin-revb-m1`` and ``make revb-m1-xor``
       (runs 31 and 32)
   * - M1-4
     - The plan reused the base's figures for the own checks, although the
       four-state simulation runs on RTL that M1 changes, the clock figures
       cover SRAM clock pins near the rerouted strip, and the revision B
       checks compared against the base.
     - medium
     - Every own check runs on both M1 variants, and ``make signoff`` runs
       independent groups side by side.
     - ``make signoff`` from a clean checkout (run 32)
   * - M1-5
     - The patch left the specification and interface contradicting M1: the
       identity set returns y = x, which no longer holds at code 0x800, and
       the ID was given as 0x4C494E01.
     - medium
     - The patched specification and interface give M1's clip, with the
       identity exception, and M1's ID, and the committed interface lists
       both per revision.
     - Bench ``+test=clip``, run inside ``+test=tables``: in every lane a
       negative clip, a rounded -32768, -32767 and +32767 unchanged, the
       identity at code 0x800, an LMS pair on a clipped sample and the ID
       read (run 30)

Release 2.0
-----------

The plan for the 170 MHz grade was reviewed by reading before the work
began. Only part of the case under G1 held, as its row says. The other rows
stand as found, and the plan carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The claim that a project tb/pending row differing from the locked
       ``*`` row fails the lock was disproved: the lock check passed with a
       narrower project row under the locked ``*``, and failed with the same
       row when no tb/pending was locked. What holds is that under ``*`` the
       drop-in figures could be listed as pending, and that a locked bench
       cannot take a better test for a mutant that survives.
     - high (the part kept: medium)
     - A pending row leaves the level OPEN, not signed off. The drop-in
       figures (throughput 4, latency 7, waveform bus 2) are never listed as
       pending. A survivor is listed with the test it needs, for the bench's
       next lock.
     - CI's sign-off run on ``gavdos_lin_170`` with the locked bench (commit
       e4cc67f: tb/pending empty, no survivor), and the release runs of
       both revisions (run 42)
   * - G2
     - Locking M1's bench and adding the 170 MHz limits makes a sign-off of
       release 1.2's commit fail its lock check.
     - medium
     - Stated. Old releases build from their own commits, and their records
       stand in their runs. No other fix, because the lock holds one file
       per path.
     - The README's release table
   * - G3
     - The plan let utilization float and asked every path within 0.9 ns
       of the critical one to gain. At 6.25 ns only the paths within 10 ps
       of the worst fail.
     - medium
     - The grade moved to 170 MHz, where release 1.2's layout misses 115
       endpoints (worst -0.378 ns) and keeps the SRAM reads at +0.109 ns.
       Utilization stays at 50 %, at most 52 % with the new spares, and
       timing closes by synthesis at the target and local repair.
     - Run 34; the floorplan check's utilization (51.0 % on the final
       base, run 40)
   * - G4
     - The retiming rule let coefficient logic leave S4. Booth
       partial-product selection moved to S3 would form the marker word's
       products with the old set.
     - medium
     - Every gate that reads an active coefficient stays in S4. Logic may
       move from S4 to S5, and the interpolator and the LMS unit keep their
       schedules. An RTL change is proved against M1's RTL where the
       registers map, and otherwise checked by the locked bench. No RTL
       change was made in this release.
     - The locked bench's swap run on the grade's RTL and on both
       netlists of both revisions (sign-off bench and gatesim, run 40)
   * - G5
     - The plan took the SRAM clock-to-output as 5.40 ns, while the macro's
       table reaches 5.46 ns (5.73 ns with the derate). At 170 MHz the read
       paths keep about +0.1 ns only with the present advance of about
       0.4 ns.
     - low
     - The plan uses 5.46 ns. The read paths keep at least the present
       advance, inside the 0.6 ns skew target. The macro's Liberty has no
       minimum cycle time, so only the access path is timed.
     - Runs 36 and 40 (SRAM reads +0.160 ns, advance 0.424 to 0.524 ns);
       the clock figures script, which fails below 0.368 ns

Release 2.1
-----------

The power plan was reviewed by reading before the work began, against
sign-off's description of its checks, the locked testbench and release 2.0's
power report. Part of P1 and part of P3 were disproved, as their rows say.
The reviewer also asked whether sign-off's power check sees gating at all. It
does: in release 2.0 the registers behind the lanes' 16 gates drew 0.02 to
0.23 µW each, against about 7 µW for an idle register on the open clock.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - Claimed: a sign-off mutant that holds a new gate's enable at 1
       survives the locked testbench, must be listed in tb/pending and
       leaves both levels OPEN for good. Disproved in part: sign-off
       replaces a mutant whose proof shows that no output changes, and its
       bars allow 4 survivors of 30 and 6 of 20. What holds is that on a
       design this large the proof may not finish, and such a survivor then
       has no functional test.
     - high (the part kept: medium)
     - tb/pending gets a row only if a bar is missed. The project's gate
       activity check counts each gate's enabled cycles on the workload run,
       gives the share beside the estimate's, and fails on a gate enabled
       where release 2.0 loads nothing, with a gate held open as its bad
       case. A survivor of this kind is listed in the verification note with
       that check as its test.
     - The gate activity check on the RTL (CI) and on both final netlists
       (run 46); sign-off's mutant check on both levels (29 of 30 and 20 of
       20, one survivor, listed in the verification note)
   * - P2
     - Driving the new gates' test enable from test_mode would leave their
       enable decode unobserved in capture, and a gate open in test mode
       would load its registers at every edge, so counters and status read
       after the testbench's test mode run would differ from release 2.0.
     - medium
     - The new gates take scan_en as test enable, so they are open in shift
       and follow their enables in capture and in test mode with scan_en
       low. The lanes' 16 gates keep test_mode, which the interface
       specifies and the locked testbench checks.
     - The locked testbench's test_mode and counters runs on the RTL and on
       both netlists (sign-off bench and gatesim, run 46); scan shift
       through the eight chains of both final netlists; the shift mode's
       sign-off timing
   * - P3
     - Claimed: insertion delay may pass 2.7 ns at the far pin channel, at
       an estimated 1.9 to 2.5 ns plus a stage under each gate. Disproved:
       release 2.0's insertion was 1.588 ns over every register and SRAM
       pin. What holds is that the kit's gate cells come in one drive
       strength, so a wide group needs buffers below its gate, and the plan's
       fallback covered only the read registers.
     - medium (the part kept: low)
     - The plan states the gate's drive and the stage below it, allows one
       gate per leaf cluster, and lets any group whose gate costs the read
       paths, the skew or the insertion stay ungated with its figure and
       reason. No group needed that. The tree builder's own skew bound was
       set to 0.45 ns, after the first tree through the gates reached
       0.660 ns of skew.
     - Runs 45 and 46: insertion 1.456 ns, skew 0.527 ns, SRAM advance
       0.403 to 0.459 ns on the base; revision B keeps the base's tree cell
       for cell
   * - P4
     - The estimate's margin of 4 to 6 mW held only with every group gated.
       With the table read registers ungated the block comes to about
       46.1 mW, 1.9 mW under the limit.
     - low
     - The estimate states both cases and names the groups that would
       restore the margin: the lanes' broadcast registers, the spare
       flip-flops behind a gate of their own, fewer and larger leaf
       clusters, and downsizing. Every group was gated, the read registers
       included, and the block came to 40.4 mW, so none of these was needed.
     - Runs 44 to 46: sign-off power of each step with the power by cell
       kind, unit and register group, and the gate activity report

Release 3.0
-----------

The compact derivative's plan was reviewed by reading before the work began,
with the released design's documents and scripts: row counts and the die
against the goal, pins against the edges, the Metal5 tracks over the table
column, the crossing timing, the clock, the static drop, routing and spare
reach. The reviewer found two faults, both of which held against the
floorplan script's rounding and the pin rule. It also showed that the plan's
reason for keeping the tables upright was wrong, since the macro allows R90,
though the conclusion stands: a turned table is 784.48 µm tall, taller than
the column of four pairs. The reviewer's own figures that held were 301 rows
with 5.6 rows to spare in the column, 1.603:1, a die of about 2,140,000 µm²,
utilization 62.5 %, about 1,070 free Metal5 tracks over the tables for 183
west-edge ports and some 80 write-bus feeds, crossing delays of 0.3 to
0.4 ns, farthest clock sinks 1.8 to 2.15 mm away, a static drop of about
0.18 % and a spare reach of 143.6 µm on a 7 x 8 grid.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - About 1,014 µm of core width lies east of the column, and the free
       strip, interpolator and LMS unit take about 400 µm of it, so each lane
       gets about 150 µm. With the mainline's 300 µm kept at the north edge's
       east end for revision B, lane 3 has no north edge and lane 2 only a few
       µm, the pin script runs lane 3's span backwards and stops on pins in
       the reserve, and moving 32 corr outputs 140 to 300 µm from their
       lanes costs revision B's corr paths, which have 1.77 ns inside the
       block.
     - medium
     - The derivative keeps 120 µm at the north-east corner for the 72
       wave_out pins (68.2 µm at two Metal2 tracks), inside the edge's east
       third, and every lane's corr pins stand over the lane itself; lane 3
       keeps 37 µm and its pins stand 2.4 µm apart. Revision B first missed
       3.9 ns by 0.104 ns on corr outputs whose registers the narrow lanes
       had left far from the edge, so the base is laid out against 3.9 ns
       (run 51).
     - The pin plan check on both final layouts, with a corr pin off its
       lane, one in the reserve and two bits swapped as bad cases; revision
       B's corr outputs +0.465 ns at 3.9 ns in its whole sign-off run, with
       no cell touched by the ECO (run 52)
   * - C2
     - The plan gave a channel of 90 µm in 24 rows and pairs of 73 rows. The
       residual table (64.36 µm) reaches into an 18th row, so 24 channel rows
       make pairs of 74 rows (the mainline's 94.4 µm channel, as its
       stacking script rounds), 299 rows, 305 with six over the column, and
       a die of 2,192,240 µm², over the goal.
     - low
     - Each coefficient table stands on the first row boundary at least
       90 µm above its residual table's top (a channel of 90.62 µm, 21
       usable rows), which gives pairs of 73 rows and 301 rows in all. The
       outline has one row to spare at its width: 302 rows give
       2,147,045 µm² and 303 rows 2,154,016 µm².
     - The floorplan check on both final layouts (301 rows, aspect 1.603,
       die 2,140,074 µm², utilization 62.3 %), and sign-off's die area goal
       in both whole runs (run 52)

Release 4.0
-----------

The plan for the derivative with one residual table was reviewed by reading
before the work began, by a reviewer with no part in it, against the
specification's sections on tables, update, LMS unit, table access and clock
gating, the RTL of the interpolator, the LMS unit, the residual wrapper, the
ring core and the arbiter, and the SRAM Liberty files. Four faults were
found, and all four held against the compact derivative's records and the
RTL. Checked and holding by the reviewer's reading: the 256x64's
clock-to-output, setup, hold and clock pin capacitance equal the 64x64's at
the slow and fast corners; sat16(((v + 2048) >>> 12) + R) equals the
accumulator's former result and neither sum overflows; the coefficient reads,
the broadcast and the 44-edge complete do not change; the LMS apply's four
reads fit at t to t+3, before its first write, with its release edge
unchanged; a ring read is taken at t+4, before the next grant's first read
lands; {phase, bin} is the ring address's bits 8 to 1. Not reached by the
reviewer: the clock tree's SRAM advance in the smaller die, IR drop, hold
cells and scan balance.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - The column stays about 810 µm wide, so on a core of about 1,744 x
       1,090 µm the region east of it shrinks to about 934 x 1,090 µm. With
       the compact derivative's order there it runs at about 63 % local
       density, against the 55 % at which the compact derivative's first
       global route already had 4.9 % of its gcells over capacity; the saved
       area would land in a west strip holding only the ring node, and the
       lanes shrink to about 136 µm.
     - high
     - The LMS unit takes the strip at the north end of the west side,
       beside the residual table at the column's north end; the west-edge
       ports enter beside it with their buffers at the pins; the lanes get
       171 µm. The outline (290 rows, die 1,984,983 µm²) was judged at its
       first global route before any closure run.
     - Run 61: first global route 495 tracks over before repair and 331
       after, 4.2 % of the die over 100 %, congestion picture
       doc/images/single_congestion.png; local densities 55 % in the strip
       and 45 % east of the column. Sign-off's die area goal and the
       floorplan check in both whole runs (run 64)
   * - T2
     - With lanes of about 136 µm, lane 3 keeps about 16 µm of north edge
       outside revision B's 120 µm reserve for its 16 corr pins, about 1 µm
       of slack for the pin rule.
     - medium
     - Follows from T1: lanes of 171 µm. The pin plan keeps every corr pin
       over its lane and the reserve free in the base.
     - The pin plan check on both layouts with its seven bad cases (run 64);
       revision B's corr outputs +0.301 ns at 3.9 ns in its whole sign-off
       run, with no cell touched by the ECO (run 64)
   * - T3
     - The lockstep bench's planned bad case (one phase's residual a step
       late) is invisible at the ports, since the interpolator first uses a
       residual at step 12 and the apply's last word lands at t+6 and is
       first used at t+15. Both RTL sets also define gavdos_lin and its
       units, so they cannot be elaborated together.
     - medium
     - Bad cases that the ports see: a holding register that loads one edge
       late and takes the next phase's word, and the LMS apply's reads one
       cycle late. Two simulations on the same seeded stimulus, with their
       port traces compared.
     - ``make lockstep-short`` (CI), ``make lockstep-long`` (``make
       signoff-single``) and ``make lockstep-cases``, each bad case refused
       with a port difference (run 64)
   * - T4
     - The gate activity check maps each residual wrapper's read gate to
       release 2.0's condition once per update; the single wrapper's read
       gate opens on four cycles of an update and up to four of an apply,
       the holding registers' gates have no row, and three listed gates no
       longer exist.
     - medium
     - The derivative has its own table (scripts/gate_groups_170m.csv): the
       single wrapper's read, address and data gates against the sums of the
       four residual tables' gates in release 2.0's run, each holding
       register's gate against its own table's read gate, each allowed to
       open up to three cycles after release 2.0's load, and a bad case that
       holds the read gate open.
     - ``make VARIANT=single gate-activity gate-activity-case
       gate-activity-netlist`` and ``revb-gate-activity`` (run 64)

Releases 2.3, 3.2 and 4.1
-------------------------

Four faults were found in the signed-off releases 2.2, 3.1 and 4.0, each
with a failing case. The first two are in the LMS unit of both RTL sets.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - U1
     - A non-identity set active, every phase paired at N = 1, and a marker
       whose word enters R3 at an edge where ref_start rises. The swap makes
       an apply pending; the new pick pairs at S+7 and counts, but its four
       adds fall into the apply's shift cycles and are dropped, so the next
       swap writes phase 1's residual word back unchanged.
     - high
     - A pair accumulated while the apply shifts the accumulators out keeps
       its error and starts its multiply after the last shift. A swap that
       applies nothing clears the accumulators at its edge.
     - ``make lms-swap`` (``pick_at_swap_apply``, ``pick_at_swap_no_apply``)
       on both RTL sets and both kernel sizes, and ``make lms-swap-cases``
       (run 67)
   * - U2
     - Every pick misses, ref_start rises every 16 edges, and a swap applies
       nothing. The next ref_start comes 19 edges after the previous one and
       LMS_BUSY stays 1 for about 18 cycles, while the update already
       proceeds.
     - medium
     - Picks and LMS_BUSY wait only for a pending or running apply, and a
       swap that applies no phase starts none.
     - ``make lms-swap`` (``swap_no_apply_spacing``) (run 67)
   * - U3
     - The hand-off Liberty views are written from the hand-off SDC, which
       leaves the tree to the chip, without set_propagated_clock and without
       the extraction read back: a register behind three buffers shows a
       clock-to-output of 0.231 ns where the propagated clock gives 0.592 ns.
     - high
     - The views propagate the block's clocks and read the SPEF that they
       write before each timing model.
     - One input and one output arc of each level's views against sign-off's
       timing of the same layout (run 68)
   * - U4
     - The clock figures take each sink midway between early and late
       arrival, so the skew target, set with OCV, is judged without it;
       release 4.0's 0.589 ns is at least 0.618 ns with the derates.
     - medium
     - Insertion and skew are taken with the derates and the common path's
       credit, and the hold ECO's SRAM trim uses the same figure. No tree
       meets 0.6 ns on it, and the misses stand in tb/pending.
     - ``make clock-figures`` and ``revb-clock-figures`` on every level
       (runs 67 and 68)
