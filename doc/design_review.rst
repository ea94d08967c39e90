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
     - Own ECO check, seen to fail on an SDC with 3.2 ns (revision B, not yet
       built)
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
