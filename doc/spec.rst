Gavdos-LIN specification
========================

Gavdos-LIN is the digital linearizer behind the four-way time-interleaved
12-bit ADC of the radar receiver. The ADC runs at 680 MS/s, and the block takes
one word of four samples per 170 MHz clock cycle, one sample from each
sub-converter phase. It returns four corrected 16-bit samples per cycle, with no
stall. Each sample is corrected by a short polynomial kernel whose coefficients
follow the die temperature and the supply through interpolated tables and a
learned residual.

This document describes release 2.1, the 170 MHz speed grade with clock
gating, which brings its power on the workload run under that of the 140 MHz
block. Release 1.2 runs the block at 140 MHz (560 MS/s) and still serves the
140 MHz receiver. The grade has the same function, outline and pins as
release 1.2 with its metal revision M1, so it drops into the 140 MHz block's
place.

The block is one flat level, ``gavdos_lin``, in the IHP SG13G2 kit. Flat timing
across a hierarchy is not needed, since there is no hardened partition.

This document gives the bit-exact behaviour that the reference model and the
testbench follow. The RTL was frozen at commit 566561b, after the first routed
sign-off run asked for no RTL change, and again at d3834aa, whose one change
(the ring node's copy of the core reset, see Resets) a failing bench run
asked for. The RTL of release 2.0 is M1's RTL, commit 3b293ab, which is the
grade's RTL freeze. No RTL change was needed for timing at 170 MHz (run 35).
Release 2.1 adds clock gates for power (see Clock gating), for the reason
that release 2.0's power report gave (run 43), and its RTL is frozen at
commit c4a9b86, after the first full pass. Every register keeps its value in
every cycle, except where Clock gating says otherwise for the table wrappers.
A later RTL change needs a reason from a report, a review or a failing test.
The ports and registers are tabulated in *Gavdos-LIN interface*, which also
gives the outcome wherever two requests meet on one resource.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - ADC sample x12
     - 12
     - two's complement, full scale -2048 to 2047
   * - term (x, x², x³, x·x_prev)
     - 16
     - signed Q1.15
   * - coefficient and residual field
     - 16
     - signed Q2.14, so 1.0 is 16384
   * - corrected sample
     - 16
     - signed Q1.15

The 12-bit sample is widened to a term by ``x = x12 * 16`` (four zero bits
appended). Phase p of a word is ``adc_samples[12p+11:12p]``, and the corrected
sample of lane p is ``corr_samples[16p+15:16p]``.

We write ``sat16(v)`` for v clipped to -32768 and 32767, and ``>>>`` for the
arithmetic right shift, which rounds towards minus infinity.

Kernel
------

Lane p serves phase p. For each word it forms four terms from its sample x and
x_prev, where x_prev is lane p-1's sample of the same word, and for lane 0
lane 3's sample of the previous word. After reset, lane 0's x_prev for the
first word is lane 3's sample of whatever word was last captured, because the
data path registers carry no reset (see *Resets*).

::

   t1 = x
   t2 = sat16((x * x) >>> 15)
   t3 = sat16((t2 * x) >>> 15)
   t4 = sat16((x * x_prev) >>> 15)

Each coefficient table word holds the four coefficients of one phase as 16-bit
fields: c1 (linear) in bits [15:0], c2 (square) in [31:16], c3 (cube) in
[47:32] and c4 (cross) in [63:48]. The corrected sample is

::

   s = c1*t1 + c2*t2 + c3*t3 + c4*t4        (exact, 34 bits)
   y = sym16((s + 8192) >>> 14)

so the sum is rounded half up to Q1.15 and then clipped symmetrically, where
``sym16(v)`` clips v to -32767 and 32767. A corrected sample is never -32768,
so a stage downstream can negate it without overflow. The terms, the
interpolated coefficients and the residuals keep ``sat16``. The identity set
(c1 = 16384, the others 0) returns y = x for every code but 0x800 (x = -32768),
which returns -32767.

The RTL parameter ``KERNEL_TERMS`` is 3 or 4. With 3 the square product is left
out (``c2*t2`` is taken as 0), because a differential front end suppresses even
order. t2 is still formed, for the cube. The value is fixed at trial synthesis
(see *Size*). Throughput is four samples per cycle for either value.

Pipeline and latency
--------------------

Each lane is a pipeline of registers R0 to R6, one word per cycle.

.. list-table::
   :header-rows: 1

   * - register
     - holds
     - placed
   * - R0
     - the ADC word and adc_frame
     - south edge, under the lanes
   * - R1
     - x, x_prev, marker copy
     - lane
   * - R2
     - x, x², x·x_prev, marker copy
     - lane
   * - R3
     - the four terms, marker copy
     - lane
   * - R4
     - the four coefficient products, from R3 and the active set
     - lane, next to the active coefficients
   * - R5
     - the rounded sum, before saturation
     - lane
   * - R6
     - y and corr_frame (output register)
     - north edge, over the lane

A word captured into R0 at rising edge n is in R6 after edge n+6. A testbench
that drives a word before edge n and samples outputs at each rising edge
therefore sees the corrected word at edge n+7. The latency is 7 cycles,
within the limit of 10, and corr_frame is adc_frame delayed by the same 7
cycles. The multiply trees take no further stage, so the three spare cycles
stay in reserve.

We call the logic that ends in register Rn stage Sn. Every gate that reads
an active coefficient must stay in S4. Moved to S3, Booth partial-product
selection, for example, would form the marker word's products with the old
set. Logic may move from S4 to S5, and the interpolator and the LMS unit keep
their schedules. An RTL change that retimes the lanes must be proved equal to
the RTL of commit 3b293ab where the registers map, and checked by the locked
testbench where they do not (design review, row G4).

The waveform bus is a feed-through of exactly two registers: wave_out after
edge n+1 equals wave_in sampled at edge n. It has no reset, so a core reset
does not interrupt the waveform to the DAC.

Coefficient tables and interpolation
------------------------------------

Each phase p has a coefficient table of 256 words of 64 bits, at address
``{bin[5:0], point[1:0]}``, and a residual table of 64 words of 64 bits, at
address ``bin``. Residual words have the same four fields as coefficient words.

A sensor code is a 12-bit temperature code and an 8-bit supply code. The
temperature code gives ``bin = temp[11:6]`` and ``ft = temp[5:0]``, the supply
code ``point = supply[7:6]`` and ``fv = supply[5:0]``. At the top bin (63) the
upper bin is clamped to 63 and ft is taken as 0, and at the top point (3) the
upper point is clamped to 3 and fv is taken as 0. The four corner words are

::

   w00 = T[bin][point]      w10 = T[bin+1][point]
   w01 = T[bin][point+1]    w11 = T[bin+1][point+1]

and for each field k the interpolated coefficient is

::

   a = w00.k * (64 - ft) + w10.k * ft
   b = w01.k * (64 - ft) + w11.k * ft
   v = a * (64 - fv) + b * fv
   c = sat16(((v + 2048) >>> 12) + R[bin].k)

where R is the phase's residual table. The interpolated part is a convex
combination and cannot overflow. Only the sum with the residual saturates.

Shadow set, complete flag and swap
----------------------------------

Every lane holds an active set (its four coefficients, used in R4) and a
shadow set of the same size. After reset the active set is the identity, so the
block passes samples through unchanged until the first swap (code 0x800
becomes -32767, see *Kernel*).

An update computes all 16 coefficients (four phases by four fields) for one
sensor code and writes them into the lanes' shadow sets over one registered
broadcast bus, one coefficient per cycle. The complete flag travels through the
same registers as the bus, so it is set in every lane at the same edge as the
last shadow write. The block keeps one central copy of the flag, timed like the
lanes' copies, for the status register and the interpolator.

An update starts when all of these hold:

- INTERP_EN is 1 (it resets to 0);
- at least one sensor code has been accepted since reset;
- the complete flag is clear;
- no LMS apply is pending or running (see *LMS*).

The update raises its table request at the edge after these hold, and takes
as the set's code the last accepted sensor code, including one accepted at
that same edge. The grant follows one edge later when no other requester holds
the tables, and otherwise at the edge after the holder releases them. From the
request edge, the sixteen coefficients go out on the
broadcast bus in four bursts of four, and the complete flag is set 44 edges
after the request edge when the grant comes at once. The update counts as
running from its request edge, and holds the tables from its grant, until its
flag is set, so a second update cannot start while the first one's words are still on the
bus. An update that has started always finishes, even if INTERP_EN is
cleared.

The complete flag is cleared by:

- a swap;
- a ring write to any coefficient or residual table word;
- an accepted sensor code that differs, in any bit, from the code of the set
  in the shadow registers (complete or not).

A clear that the second or third cause makes is sent down the broadcast bus,
so it reaches the central flag and the lanes at the same edge, two cycles after
the write or the accepted code.

The active set loads from the shadow set at the edge that moves the marker word
(the word captured with adc_frame = 1) into R3, if the complete flag is
already set before that edge. The flag clears at the same edge, and the set's code becomes the
active code. The marker word is thus the first word on the new set in all four
lanes, and no word mixes two sets. A marker that finds the flag clear leaves
the active set as it is and increments SKIP_COUNT. A swap increments
SWAP_COUNT. Markers in consecutive words are allowed. The second finds the flag
clear, since no update can finish in one cycle.

Because the flag is set at the same edge as the last shadow write, a marker
that sees it set swaps in a whole set, and one that sees it clear swaps in
nothing (design review row R7).

Sensor codes
------------

Codes arrive with sens_valid and are accepted at an edge where sens_valid and
sens_ready are both 1. sens_ready is 1 from the edge after the core leaves
reset, while no update is running (from its request edge until its flag is set) and no clear
is on its way to the flag. An accepted code that differs from the set's code
sends a clear even when the flag is already clear, so sens_ready is 0 for the
two cycles after it. Codes are thus accepted
only between updates, and a code that changes every cycle cannot starve them.
A code that equals the shadow set's code changes nothing. No set is computed
before the first code has arrived.

LMS unit
--------

The LMS unit learns the residual tables from a 16-bit reference converter.

Picks. While LMS_EN is 1, no pick is waiting or open, no apply is pending or
running, the quiet period is over, and at least 16 cycles have
passed since the last ref_start, it raises ref_start for one cycle and drives
ref_phase with the phase to train. ref_phase is a 2-bit counter of completed
pairs of its own, cleared only by reset, so all four phases are trained in
turn, and it holds its value between picks. The converter samples the analog input at the instant of that
sub-converter. The picked word is the ADC word captured into R0 REF_DELAY
cycles after the edge that raised ref_start (REF_DELAY = 0 picks the word
captured at that same edge). REF_DELAY covers the ADC's own latency from its
sampling instant to the word's arrival.

The unit takes lane ref_phase's terms t1 to t4 of the picked word from R3 and
its corrected sample y from R6. References are taken into an input register at
the port. For a picked word captured at edge n, the pick is open for
references taken at edges n+7 to n+6+REF_TIMEOUT, both included
(REF_TIMEOUT = 0 acts as 1).

Pairing. ref_ready is 1 from the edge after the core leaves reset. A reference
is taken at an edge where ref_valid and ref_ready are both 1. If a pick is
open, the reference closes it as a pair: PAIR_COUNT increments and the phase
advances. When the reference is taken at edge t, the next ref_start rises at
edge t + 2 at the earliest. A reference that arrives while no pick is open is
dropped and DROP_COUNT increments. A pick that receives no reference in its
window ends unpaired, MISS_COUNT increments, and the phase stays. The unit then
stays quiet for REF_QUIET cycles, raising no ref_start and dropping every
reference, so a late reference cannot be paired with a later pick. Counted from
the last edge E of the missed window, the next ref_start rises at edge E +
REF_QUIET + 2, or later where the 16-cycle spacing or LMS_EN holds it back.
After a core reset the unit is quiet for REF_QUIET's reset value (256 cycles)
for the same reason, counted from the edge at which ref_ready rises, so the
first ref_start rises 256 edges after it at the earliest.

Accumulation. For each completed pair of phase p, with err = ref_sample - y (17
bits, both in Q1.15), the unit adds ``err * t_k`` to a 40-bit accumulator
acc[p][k] for each field k, and increments count[p]. A pair is not accumulated
when the active set is the identity set that a reset loads
(ACTIVE_IDENTITY = 1), when count[p] has already reached N = 2^AVG_LOG2, or
when a swap happened at an edge after the one that raised its ref_start, up to
and including the edge after its reference was taken. It still counts in
PAIR_COUNT and advances the phase, and leaves count[p] as it is. With
KERNEL_TERMS = 3 the square field is neither accumulated nor changed, since c2
does not reach the output.

Apply. Corrections are applied once per active set, at the swap that replaces
it, so that every pair of a set measures the same coefficients. When a swap
replaces a set that was not the identity set that a reset loads
(ACTIVE_IDENTITY = 1), each phase p with count[p] = N gets

::

   sh    = 16 + AVG_LOG2 + STEP_SHIFT
   delta = (acc[p][k] + 2^(sh-1)) >>> sh
   R[bin][k] = sat16(R[bin][k] + delta)

for every field k, in its residual table, at the temperature bin of the
replaced set's code. Phases with fewer pairs are left alone. All accumulators
and counts then clear. A swap that applies no phase (the identity set replaced,
or no phase at N) starts no apply. A pick may start at the edge of a swap, also
one that makes an apply pending, and its pair belongs to the new set. The step
is the mean correction over N pairs times 2^-STEP_SHIFT, so it stays stable for
any chirp length, and the 40-bit accumulators keep the mean's resolution below
one LSB of the residual. Because an apply first reaches the output with the set
after next, the loop has one set of delay, and four full-scale terms can give
it a gain of up to four. STEP_SHIFT must therefore be 3 or more for the loop to
settle. Smaller values are allowed but can oscillate.

The apply is a read, modify and write of one word in each applied residual
table. The unit holds the tables from its read to its last write, and the next
update starts after it, so the new shadow set contains the updated residual.
The apply shifts the 16 accumulators out one per cycle, so a pair accumulated
while it runs has its four adds made after the last shift. A swap that applies
nothing clears the accumulators and counts at its own edge and drops the adds
still running for the replaced set.

Table access
------------

One arbiter grants the tables to one requester at a time, with fixed priority
and no pre-emption: the LMS apply first, then the interpolator's update, then a
ring access. A grant lasts for the requester's whole sequence: the LMS apply
until its last write, the update until its last broadcast word, a ring access
for its one read or write. A request that arrives during a grant waits.

The outcome where requests meet on one word is given in *Gavdos-LIN
interface*.

Register ring
-------------

The register ring runs on ring_clk (50 MHz, asynchronous to clk). Its request
and response words, the status codes and the rule for a request that arrives
too early are given in *Gavdos-LIN interface*, section Register ring.

The ring node keeps a synchronized copy of the core's reset, which restarts
as out of reset after a ring reset (see *Resets*). While it is set, every request to a core address is answered at
once with status 1, and an open request to the core is withdrawn and answered
with status 1. Status 1 means that the access met a core reset, so a write
answered with it may or may not have been done. RING_STATUS is held in the
ring node and answered in every state of the core. A core access is served
normally once RING_STATUS.CORE_IN_RESET reads 0, which is at most three
ring_clk cycles after the core leaves reset.

Tables are written in halves. A write to the low half of a table word (address
bit 0 = 0) stores the data in the core's one staging register, which has no
reset, and touches no table, so it does not clear the complete flag. A write
to the high half writes ``{data, staging}`` to the addressed word as one 64-bit
write. A read of either half reads the whole word from the
table and returns that half.

The ring-to-core crossing is a request and acknowledge handshake with two-flop
synchronizers in both directions, and held request and response words. The
held words carry no reset, since only the request and the acknowledge qualify
them. The core copies the held request when it sees the request rise, and
finishes that access even if the ring side is reset meanwhile. If the request
falls before the core acknowledges, the core finishes the access without an
acknowledge and waits for a new rise, so a later request never receives an
earlier response. The core acts only on a request that it has seen low after
its own reset was released.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - serves
   * - clk
     - 170 MHz (5.882 ns)
     - everything but the ring node
   * - ring_clk
     - 50 MHz (20 ns), asynchronous to clk
     - the ring node and its side of the crossing
   * - clk and ring_clk in shift
     - 25 MHz (40 ns)
     - every scan flop

Clock gates sit in front of the active and shadow coefficient registers of
each lane, one for the active set and one for each shadow coefficient (four
to a lane with three terms), and test_mode holds them open. Since release 2.1
a further 38 gates sit in front of the register groups that load only on a
condition, and scan_en holds those open (see Clock gating). Each gate is a
test-enabled latch gate (sg13g2_slgcp_1) behind the clock gate wrapper.
Registers that load in every cycle stay on the open clock.

The specification's 170 MHz limits are its 140 MHz limits with the core
period and the bound on the crossings and reset inputs set to 5.882 ns. The
port budgets stay in nanoseconds, because the neighbours keep their delays.
The 140 MHz limits stay in the project as the 140 MHz specification, and each
of their bars is equal to or looser than the 170 MHz one.

Clock gating
~~~~~~~~~~~~

Release 2.0 drew 61.5 mW on the locked testbench's workload run at the
typical corner, and the chip's budget for the block is release 1.2's 48.6 mW.
The specification's 170 MHz limits therefore bound the power on that run to
48.0 mW. In release 2.0, 18.8 mW went to the clock pins of 2,741 registers in
the LMS unit, the table wrappers, the interpolator and the ring core that
hold their value through a load-enable multiplexer in almost every cycle
(run 43). Release 2.1 puts a clock gate in front of each such group.

Every gate follows these rules:

- The enable is the group's load condition of release 2.0, or the union of
  its registers' conditions where they differ. Each register keeps its own
  load condition, and with it its hold multiplexer, so it holds the same
  value in every cycle as in release 2.0 even where its gate's enable is
  wider. The table wrappers' registers are the exception below.
- A group with a reset has the reset in its enable, as the lanes' active set
  has, so that it also loads its reset value at the clock edges in reset.
- The enable decodes registers through a few gates. It never comes from an
  SRAM output, a multiplier or an input port, because it must be set up at
  the gate's clock pin, which lies ahead of the registers' by the subtree
  below the gate. For this reason the received sensor code, which loads on
  sens_valid, stays on the open clock.
- The test enable is scan_en. The gates are open in shift, and in capture and
  in test mode with scan_en low they follow their enables, so the groups
  behave as in release 2.0 whenever scan_en is low. The lanes' 16 gates keep
  test_mode (see Modes and scan).

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - registers (bits)
     - enable
   * - LMS unit
     - u_acc_gate
     - accumulators (640)
     - apply shift, an add in any phase, a swap that applies nothing, or reset
   * -
     - u_pick_gate
     - picked terms and sample (80)
     - terms taken, sample taken, or multiply running
   * -
     - u_multiply_gate
     - error and product (50)
     - pair accumulated, or multiply running
   * -
     - u_count_gate
     - pair counts (32)
     - swap, pair accumulated, or reset
   * -
     - u_write_gate
     - residual write word (64)
     - apply stage 2 valid
   * - interpolator
     - u_code_gate
     - set and active codes, identity flag (41)
     - update start, swap, or reset
   * -
     - u_operand_gate
     - corner values and weight digits (79)
     - table grant
   * -
     - u_accumulator_gate
     - accumulators (116)
     - multiply-accumulate step
   * -
     - u_coefficient_gate
     - saturated coefficients (64)
     - saturation step
   * - ring core
     - u_access_gate
     - request copy (49)
     - request accepted
   * -
     - u_setting_gate
     - settings (41)
     - register write, or reset
   * -
     - u_counter_gate
     - event counters (80)
     - a counter cleared or incremented below 0xFFFF, or reset
   * -
     - u_staging_gate
     - table write staging (32)
     - low half of a table write
   * -
     - u_response_gate
     - response data (32)
     - access finished
   * - each table wrapper (8)
     - u_address_gate
     - address (8 or 6)
     - access
   * -
     - u_data_gate
     - write data (64)
     - write
   * -
     - u_read_gate
     - read data (64)
     - a read at the edge before

Table wrappers. In release 2.0 the address, write data and read data
registers loaded in every cycle. The macro reads its address only in an
access and its data only in a write, and its output changes only at a read.
The address and data registers now load only then, so between accesses they
may hold another value than the request bus. The read registers load at the
edge after each read, from a one-bit register of the read, and hold the same
word as the macro's output. The macro's pins and the read data are therefore
unchanged wherever the macro uses them.

Left on the open clock are the lanes' pipeline, the waveform stages, the ADC
and reference input registers, the received sensor code, the LMS apply
pipeline, the interpolator's broadcast stage, the ring core's read half and
the control registers. These load in every cycle, so a gate would change
their values or save nothing.

The estimate assumed that each gate is enabled in a fifth of the cycles or
less. The gate activity check counts the enabled cycles on the workload run
of the final netlist (run 46). No gate is enabled in more than 2.2 % of the
cycles (the ring core's access and response gates, during the table load
over the ring), and most in under 1 %. About 95 % of the workload run is the
table load. In its last 6,072 cycles, with the LMS unit and the interpolator
running, the highest share is 0.139 (the LMS pick gate).

The gates took the block from 61.5 mW to 40.4 mW (run 46). The registers
dropped from 35.5 to 19.0 mW and the clock buffers from 12.9 to 7.2 mW.
Every group of the plan is gated, the table read registers included, since
none of them cost the read paths, the skew or the insertion delay (see
Floorplan and clocking). The margin of 7.6 mW under the limit made the
further steps of the plan unnecessary, so the lanes' broadcast registers and
the spare flip-flops stay on the open clock and no downsizing stage was run.

Speed grade
~~~~~~~~~~~

The SRAM read path sets the ceiling. The macro's clock-to-output reaches
5.46 ns at the slow corner (5.73 ns with the 5 % derate), and the read data
go straight into the wrapper's read registers. The slack of a read path
therefore follows the advance of the SRAM's clock over those registers one
for one. With the advance of about 0.4 ns that release 1.2's tree gives, its
read paths have +0.109 ns at 5.882 ns (run 34), or +1.369 ns at 140 MHz, so
they close down to about 5.77 ns and no further without more advance. The
macro's Liberty gives no minimum cycle time, so only the access path is
timed.

A 160 MHz grade was planned first. By run 34's slacks, however, release
1.2's layout meets 6.25 ns on every register path but one, which misses by
10 ps, and that does not justify a new base. At 5.882 ns the same layout
misses 115 register endpoints, the worst by 0.378 ns, most of them in the S4
products, the interpolator's multiply-accumulate, the LMS unit and the ring
core (run 34). Synthesis at 5.882 ns and local repair closed every one of them
with no RTL change (run 35). The SRAM reads then missed by up to 0.086 ns,
and a larger SRAM clock advance closed them (run 36, see Floorplan and
clocking).

Timing budgets
~~~~~~~~~~~~~~

Budgets are taken at the slow corner with 5 % derates and 210 ps of setup
uncertainty. Port budgets count from the mean clock arrival at the block's
registers, and the part left inside the block is the period less the
outside delay and the uncertainty:

.. list-table::
   :header-rows: 1

   * - path
     - derivation
     - inside the block
   * - register to register
     - 5.882 - 0.21
     - 5.67 ns, less the derates
   * - SRAM read
     - 5.882 - 0.21, against a clock-to-output of up to 5.46 ns (5.73 ns
       with the derate)
     - 5.67 ns, which holds only with the SRAM clock ahead of its read
       registers
   * - adc_*, ref_* and sens_* ports
     - 5.882 - 2.9 - 0.21
     - 2.77 ns
   * - last register to corr_*
     - 5.882 - 3.2 - 0.21 (revision B: 5.882 - 3.9 - 0.21)
     - 2.47 ns (revision B: 1.77 ns)
   * - wave_in to the first stage, second stage to wave_out
     - 5.882 - 3.6 - 0.21
     - 2.07 ns each
   * - waveform stage to stage
     - 5.882 - 0.21
     - 5.67 ns

At 140 MHz each of these was 1.26 ns longer. The ring ports (8 ns at 20 ns)
and every budget of the shift mode are unchanged.

Resets
------

rst_n resets the clk domain and ring_rst_n the ring domain. Both are
asynchronous inputs, active low. Each passes through a two-flop synchronizer
of its own domain on both edges, so the domain's registers enter and leave
reset at a clock edge. The table request logic, the LMS unit and the register
file therefore never change between two edges of the SRAM input registers, and
a reset can't write a partly cleared address into a table (second review,
case 5). The ring node's copy of the core reset passes a two-flop synchronizer
of ring_clk on both edges, with no asynchronous set.

The core reset passes the two synchronizer stages and then one registered
copy for each region of the block (each lane, the interpolator, the tables,
the LMS unit, and the ring core with the input registers), so that no reset
net spans the die. The core domain therefore enters reset at the third rising
edge of clk after rst_n falls and leaves it at the third rising edge after
rst_n rises (one edge more if the change meets an edge inside the
synchronizer's setup window). The lane registers reset synchronously, so they,
and with them corr_samples and corr_frame, follow one edge later. The ring
domain has no copies and enters and leaves reset at the second rising edge of
ring_clk. A domain's logic acts first at the edge after it leaves reset. So
sens_ready and ref_ready rise at the fourth clk edge, and the first code or
reference is taken at the fifth, and a ring word
sampled at the third rising edge of ring_clk after ring_rst_n rises is taken,
while earlier words are ignored, because the ring has no ready. In reset, every output of the domain holds its reset value, and
no ready is 1. A sensor code or reference taken at the edge that enters
reset is lost with the rest of the state, so the sensor must offer a code
again after a core reset.

.. list-table::
   :header-rows: 1

   * - output
     - value in core reset
   * - corr_samples, corr_frame
     - 0
   * - ref_start, ref_phase, ref_ready, sens_ready
     - 0
   * - wave_out
     - keeps running (no reset)
   * - ring_out_valid, ring_out_data (ring reset)
     - 0

A core reset clears the control registers, the register file, the complete
flag, the LMS accumulators and counts, the sensor code, the shadow set's code,
which is then 0, so the first code accepted after the reset sends a clear
unless it is 0, and the marker pipeline (from adc_frame in R0 on),
and loads the identity into every active set. It does not clear the tables, the
shadow sets or the data path registers R0 to R5, which keep running. The six
words that leave R6 after the release are the words captured during the last
six cycles of reset, corrected with the identity set, and their corr_frame is
0. A ring access that is open during a core reset is answered with status 1.
A table write that the core had copied but not issued when its reset took
effect is lost, and its requester has already seen status 1 or sees it.

A ring reset clears the ring node and drops its request. The core finishes an
access it has already copied, and then drops its acknowledge when it sees the
request low. After the release the node raises no request until it sees the
acknowledge low. The core's reset state is not affected. The node's copy of
the core reset restarts as out of reset and takes the core's state at the
second ring_clk edge after the ring domain leaves reset, the same edge at which
the acknowledge copy first shows the core. An access to a core that is in
reset is therefore still answered with status 1, and an access to a running
core in the first cycle after a ring reset is served normally.

Minimum lengths. rst_n must stay low for at least 16 clk cycles (94 ns).
Four cycles reach every register, and the rest let the ring node's copy (three
ring_clk cycles, 60 ns) withdraw an open request before the core leaves reset.
ring_rst_n must stay low for at least 4 ring_clk cycles (80 ns): two to enter
the synchronizer and two to clear the node. Both may be asserted at any time,
alone or together, and released in any order. The first access after either
release is served normally.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - clocks
   * - func
     - 0
     - 0
     - clk 170 MHz, ring_clk 50 MHz
   * - shift
     - 1
     - 1
     - both 25 MHz

test_mode bypasses the reset synchronizers (each domain's reset then follows its
pin) and holds the lanes' clock gates open. scan_en holds the other 38 gates
open, so every gate is open in shift and every chain shifts through its gated
registers at 25 MHz.

With scan_en low the 38 gates follow their enables, in capture and in test
mode alike, and their registers behave as in release 2.0, where they held
through a multiplexer. A gate on test_mode would leave its enable decode
unobserved in capture, and would load the registers without a hold
multiplexer at every edge in test mode.

With test_mode high and scan_en low, as in the capture cycles of a scan test,
every register behind a lane's gate loads at each rising edge of clk. Each shadow
coefficient register takes the word on the lanes' broadcast bus, and each active
coefficient register takes its shadow register, or the identity value while its
lane is in reset. Between updates the bus holds the last coefficient that the
interpolator sent, which after a whole update is the cross coefficient (c4) of
phase 3. Before the first update it is undefined, since the interpolator's
coefficient registers have no reset. The word that enters R3 at the first edge
with test_mode high is thus corrected with the shadow set, and every later word
with the bus word in every coefficient register of every lane. A marker acts
on COMPLETE, SWAP_COUNT, SKIP_COUNT, ACTIVE_CODE and the LMS unit as in func,
while the lanes' coefficient registers load as the table gives. An update in test mode
runs as in func and sets the complete flag, while its words pass through every
coefficient register (see *Gavdos-LIN interface*, Test mode). The
lanes keep the captured coefficients when test_mode falls. A core reset must
therefore follow test mode to load the identity set, and the next update
rebuilds the shadow set.

Scan is full scan with eight chains, each within one clock domain: seven in the
clk domain and one in the ring domain, stitched by placement. No chain ends on
a synchronizer's first stage. scan_out is gated by scan_en, so it is constant 0
in func. SRAMs are not scanned.

Ports and registers
-------------------

Every port, with its edge, clock and budget, and every register are tabulated
in *Gavdos-LIN interface*, together with the outcome where requests meet.
ref_phase is the one port beyond the architecture's list. It was added for the
second review's case 1 and falls under the reference converter's budget.

The ID register reads 0x4C494E02, as in metal revision M1, whose function
this is. Release 1.2's base and revision B read 0x4C494E01. Every port,
register address and outcome is that of release 1.2.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (µm)
   * - coefficient table, phase p
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
   * - residual table, phase p
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36

Each macro sits behind a wrapper that registers its address, data and enables
(no asynchronous reset on address and data, enables cleared synchronously),
registers its read data in flip-flops at its pins, ties the BIST pins
inactive, A_DLY to 1 and A_BM to all ones. A read presented to the wrapper in
cycle t is in the read register after edge t+3. Since release 2.1 the address
registers load only in an access, the data registers only in a write and the
read registers only at the edge after a read, each group behind its own clock
gate (see Clock gating).

Size
----

The plan estimated 31,000 cells without synthesis buffers and ties, as one
total with no split per unit, and the specification's ceiling of 62,000 is
twice that. The first synthesis of the whole RTL at the slow corner, with
registers kept, gave 39,232 cells for ``KERNEL_TERMS`` = 4 and 34,214 for 3.
Three terms is nearer the plan, so ``KERNEL_TERMS`` is 3 (square term left
out). The RTL has changed since the trial (run 05, for one), and the same
build of the frozen RTL now counts 34,677.

At 140 MHz the flow's synthesis of the frozen RTL gave 38,519 cells without
buffers and ties, and 40,975 with them. That is 24 % over the plan and 62 %
of the ceiling. The block's size is the synthesized one, and the plan's
31,000 stays only as the basis of the ceiling. At 5.882 ns the synthesis of
release 2.0's RTL keeps the same structure: 38,364 cells without buffers
and ties, 40,866 with them and 4,590 flip-flops (run 35). Release 2.1's RTL
gives 38,523 cells without buffers and ties, 40,964 with them, 4,598
flip-flops and 54 clock gates (run 46).

The table below is the 140 MHz synthesis of release 1.2. It is generated by
``make cell-counts`` (``scripts/cell_counts.py``) from the synthesized
netlist and the slow corner Liberty, and was not generated again at
5.882 ns.

.. Generated by scripts/cell_counts.py from build/synth/gavdos_lin.v.

.. list-table::
   :header-rows: 1

   * - unit
     - cells without buffers and ties
     - all cells
     - flip-flops
     - area (µm²)
   * - lane 0
     - 5,458
     - 5,786
     - 379
     - 71,344.2
   * - lane 1
     - 5,431
     - 5,751
     - 375
     - 70,899.7
   * - lane 2
     - 5,307
     - 5,607
     - 375
     - 69,344.2
   * - lane 3
     - 5,557
     - 5,896
     - 375
     - 72,349.5
   * - interpolator
     - 7,126
     - 7,517
     - 358
     - 89,804.6
   * - LMS unit
     - 5,963
     - 6,516
     - 1,009
     - 100,247.0
   * - table arbiter
     - 18
     - 22
     - 3
     - 324.8
   * - coefficient table wrappers (4)
     - 617
     - 625
     - 552
     - 400,407.9
   * - residual table wrappers (4)
     - 733
     - 755
     - 544
     - 230,411.0
   * - ring core
     - 1,638
     - 1,787
     - 278
     - 27,710.5
   * - ring node
     - 452
     - 486
     - 124
     - 9,234.8
   * - reset synchronizers and copies
     - 8
     - 8
     - 8
     - 391.9
   * - ADC input register R0
     - 49
     - 49
     - 49
     - 2,400.5
   * - reference input register
     - 18
     - 18
     - 17
     - 841.9
   * - waveform stages
     - 144
     - 144
     - 144
     - 7,054.4
   * - output ports
     - 0
     - 8
     - 0
     - 58.1
   * - total
     - 38,519
     - 40,975
     - 4,590
     - 1,152,824.8

Registers, clock gates and SRAMs carry their RTL path in the netlist. Every
other cell counts with the unit whose register, clock gate or SRAM it reaches
through the fewest cells, and a tie goes to the unit listed first. Logic that
only feeds another unit's registers therefore counts with that unit. The
table arbiter's multiplexers, for example, count with the table wrappers,
which leaves the arbiter its three grant registers. The wrapper rows include
the eight SRAMs (574,679 µm²), and the output ports row is the eight buffers
on scan_out.

The four lanes hold 56 % of the cells without buffers and ties and 49 % of
the standard-cell area (578,146 µm²). The interpolator and the LMS unit hold
a third of that area.

The kit has no flip-flop without a reset pin, so all 4,590 flip-flops are
sg13g2_dfrbpq cells, and registers without a reset tie RESET_B high.
Placement swaps each for the scan flop of the same kind, which adds area but
no cells (63.5 µm² for sg13g2_sdfrbpq_1 against 49.0 µm²).

Difference from the plan. We rebuilt the RTL of commit 566561b with the
flow's synthesis script, changing only the goal or the register policy, and
counted each build with the same script. That RTL differs from the frozen one
in one reset value, and its speed build gave 38,731 cells, 212 more than the
frozen RTL's, which is within the spread of synthesis noted below. The 7,731
cells over the plan fall into three steps:

.. list-table::
   :header-rows: 1

   * - build
     - cells without buffers and ties
     - step
     - where the step falls
   * - plan
     - 31,000
     -
     - no split per unit
   * - balanced goal, registers may be merged
     - 34,151
     - +3,151
     - not traceable to a unit
   * - balanced goal, registers kept
     - 34,677
     - +526
     - table wrappers +432, lanes +183, ring core +66, LMS unit +98,
       interpolator -257, other +4
   * - speed goal, registers kept (the flow)
     - 38,731
     - +4,054
     - interpolator +2,568, lanes +1,229, LMS unit +219, ring core +46,
       other -8

- Estimate, +3,151 (10 %). The plan has no split, so this step cannot be put
  on a unit. Part of it is state that the specification added after the
  plan. The largest such addition is the LMS unit's sixteen 40-bit
  accumulators for the apply per set (design review, row S2), which are 640
  of its 1,009 flip-flops before any adder is counted.
- Registers kept, +526 cells and +538 flip-flops. Synthesis keeps every
  register under its RTL name and merges none, so that the sign-off RTL check
  can pair them by name (*Tools*, Synthesis). A build
  that may merge registers drops the address and write data registers of the
  phase 1 to 3 table wrappers, which equal phase 0's (426), the broadcast bus,
  marker and reset copies of lanes 1 to 3 (63), each lane's x_prev register,
  which repeats a neighbouring lane's sample (48), and one status bit of the
  ring core. These are the per-region registers that the sections above
  place in each lane and wrapper. Units whose registers do not change, such as
  the interpolator, still move by up to 257 cells between the two builds,
  which is the spread of synthesis itself.
- Speed goal, +4,054. Synthesis builds for speed since run 05 (*Run 05:
  synthesis for speed*). At the balanced goal the lane multipliers left
  synthesis 0.10 ns inside the clock and missed it by 1.133 ns after
  placement. The speed goal builds every path as fast as the SRAM read
  allows (5.58 ns by the synthesis estimate) instead of just meeting the
  140 MHz period of 7.142 ns. It grows the unit with the deepest logic most:
  the interpolator's multiply-accumulate, which holds the latest path of the
  balanced build, takes 2,568 more cells (+53 %), and the four lanes take
  1,229.

Floorplan and clocking
----------------------

The block is a rectangle of 1.6:1, long side east-west, sized for 50 %
utilization counted as standard cells without fill plus SRAMs over the core
area. The outline was derived once, from the routed block at RTL freeze
(run 14), and is not derived again from later layouts. Releases 2.0 and 2.1
keep it, so that the grade drops into the 140 MHz block's place, and its utilization
stays at 50 %, at most 52 % with the new spare cells. Timing is closed by
synthesis at the target and local repair, not by a larger outline.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells of the routed block at RTL freeze, fill excluded
     - 693,349 µm²
   * - SRAMs
     - 574,679 µm²
   * - core at 50 % and 1.6:1
     - 2,536,056 µm², 2,014.4 x 1,259.0 µm
   * - core as built (333 rows of 4,196 sites)
     - 2,014.08 x 1,258.74 µm, 2,535,203 µm²
   * - core margin
     - 10.08 µm east and west (21 sites), 11.34 µm north and south (3 rows)
   * - die
     - 2,034.24 x 1,281.42 µm, 2,606,716 µm²
   * - signal layers
     - Metal2 to Metal5

The core, not the die, is 1.6:1, since the margins are the same on all four
sides in sites and rows. The rows are the largest whole number whose height
(3.78 µm each) does not exceed 1,259.0 µm, and the sites the whole number of
0.48 µm nearest 1.6 times that height. The floorplan check accepts an aspect
within 2 % of 1.6 and a utilization within 5 points of 50 %, counted after
routing, or before it with 18 % of growth added to the placed cells. The
specification's die area limit of 2,620,000 µm² is met with 13,284 µm² to
spare. The floorplan check reports the utilization, aspect ratio and die
area of each layout it reads.

SRAM column. The eight tables stand in one column 20.16 µm east of the west
core edge, phase 0 at the top. Each phase forms a pair: its coefficient table
with its pins down (R0) above a pin channel, and its residual table mirrored
(MX) with its pins up below it, so both tables face the same channel. The
channel is split on a row boundary near its middle, the upper part holding
the coefficient wrapper's registers and the lower part the residual
wrapper's. A channel is at least 90 µm tall (``pin_channel``) and measures
94.4 µm once the tables sit on row boundaries, for the about 280 nets that
leave it at its east end on Metal3 and Metal5. The pairs stand back to back,
one keep-out apart, and each pair takes 74 rows. From the top the core holds a
band of 16 rows (60.48 µm) for the waveform bus and its 72 west-edge pins at
0.84 µm, four pairs and three gaps of one row, and a south strip of 18 rows
(68.04 µm, at least 60 µm) for the ring node and its west-edge ports:
16 + 4 x 74 + 3 + 18 = 333 rows. The keep-out around each table is 5 µm
east-west and one row (3.78 µm) north-south.

Pairing follows the data flow. The interpolator reads the coefficient and
residual words of the same phase in one update, and the LMS unit's
read-modify-write touches only the residual table, so a channel carries one
phase's read buses (2 x 64 bits) and both tables' write data, addresses and
enables. Four channels instead of eight leave the column short enough for
the outline.

West corridor. The write buses load the same bit's register in all four
channels, and those registers line up under the same SRAM pin. For the bits at
the tables' west end the shortest way from one channel to the next runs west
of the column. The 20.16 µm (42 site) corridor between the core edge and the
tables carries those trunks, and a placement blockage keeps it free of cells
from the south strip to the wave band. With only the 10.08 µm core margin
there, global routing overflowed along the whole west edge (runs 15 and 17).

Regions. Placement regions hold each unit's registers and their fan-in logic.
The unit regions are guides that other cells may share, and each table
wrapper is fenced in its part of its pair's channel, without its fan-in. A
cell that placement or repair adds joins a channel when all its neighbours
lie in it or all its loads do, so the SRAM clock buffers, hold cells and
buffers of the reset and scan enable trees sit in the channels. A free strip of 60 µm
east of the column, at the channel mouths, takes the cells of no region, such
as the ring core and the table write multiplexers. The interpolator and the
table arbiter take a 160 µm strip east of it, the LMS unit a 160 µm strip at
the lane row's west end, and lanes 0 to 3 share the rest from west to east
(about 206 µm each), each over the full height. The ring node and its reset
synchronizer lie in the strip south of the column. Waveform stage 1 sits east
of the free strip in the band, stage 2 in the north-east corner. Buffers and
tie cells that placement adds join the region or channel of their neighbours
when all their neighbours lie in it.

Routing reserves. Global routing keeps 20 % of Metal2 and Metal3 and 15 % of
Metal4 and Metal5 for the detailed router, except that Metal2 keeps none in
the column box (from the die's west edge to the east side of the free strip,
over the tables' height). The channel mouths need the extra tracks: with the
standard reserve there as well, global routing ended 630 tracks over
(run 18).

Pins. adc_samples of phase p lie on the south edge under lane p, with
adc_frame after lane 0's samples, and corr_samples of lane p on the north
edge over it, with corr_frame after lane 0's. Lane 3's corrected samples sit
over the east half of lane 2, and end 5 µm short of the east-most 300 µm of
the north edge, which stay free for the revision B waveform exit. wave_in
enters at the top of the west edge and wave_out leaves at the top of the east
edge, both at 0.84 µm with bit 0 lowest and bit 71 at the core's top edge.
The ring, reference and sensor ports with ring_clk and ring_rst_n lie on the
west edge beside the south strip, clk and rst_n on the south edge at 0.45 of
the die width, and the test ports on the south edge between 40 and 200 µm.
Pins are on Metal2 (north and south) and Metal3 (east and west).

Releases 2.0 and 2.1 keep every pin of release 1.2's base by name, direction, edge,
layer, shape and position, and revision B's wave_out pins as in release
1.2's revision B. The pin check compares a layout's DEF with a table that
``make pin-tables`` generates from release 1.2's final DEFs (``make
check-pins`` for the base, ``make check-revb-pins-table`` for revision B),
and names every missing or extra pin or shape and every move.

Spare cells. After tapeout a logic fix can only be made in metal, so the
base carries spare cells for it. A fix must reach a spare cell with short
wires, and we take 150 µm of Manhattan distance from the register it touches
as the reach, about the width of one lane region. Every register of the
block, on either side of the SRAM column, has a group centre within the
reach.

East of the column the groups stand on a regular grid over everything east
of the SRAM column and its keep-out (1,204.4 x 1,258.7 µm: the free strip at
the channel mouths, the interpolator, the LMS unit, the lanes and the wave
stages), with at most 150 µm between grid lines in either direction. That
gives 9 x 9 groups at 133.8 µm by 139.9 µm, so no point of the area is
further than 136.9 µm from a group centre.

West of the column the registers lie in the pin channels (the table
wrappers) and in the south strip (the ring node). Each pin channel holds a
row of smaller groups on its split line, in the lowest row of the
coefficient part, and the south strip holds one in its middle row. A row
takes the fewest groups that keep every point of its band within the reach
of a group centre. The channel band is 94.4 µm tall and 789.5 µm long, and
its group centres lie 47.3 µm from its far edge, which leaves 102.7 µm to
either side of a centre. Four groups at a pitch of 197.4 µm therefore serve
each channel. The south strip (64.3 x 809.6 µm) takes four at 202.4 µm. The
channel groups are fixed cells inside the wrapper fences, and apart from the
wrapper's own cells they are the only cells a channel may hold.

.. list-table::
   :header-rows: 1

   * - cell
     - grid group
     - channel and south group
     - use
   * - sg13g2_inv_2
     - 2
     - 1
     - inversion, buffering
   * - sg13g2_nand2_2, sg13g2_nor2_2
     - 2 each
     - 1 each
     - gating, any two-input function with the inverters
   * - sg13g2_nand4_1, sg13g2_nor4_1
     - 1 each
     - 1 each
     - a compare or decode of four literals in one gate
   * - sg13g2_mux2_1
     - 1
     - 1
     - select, hold a value
   * - sg13g2_a21oi_1
     - 1
     - none
     - AND-OR into a next-state term
   * - sg13g2_dfrbpq_1
     - 1
     - 1
     - state for a fix that needs a register
   * - sg13g2_tielo
     - 4
     - 3
     - low ties, at most 8 inputs each (Liberty fanout limit)
   * - sg13g2_tiehi
     - 1
     - 1
     - high tie for the flop's RESET_B

Every gate input and the flop's D are tied low through the group's own tie
cells, and every output is open. The inputs are dealt to the low ties in
turn, so a fix that takes most of a group still leaves each tie a load. The
81 grid groups hold 16 cells each and the 20 groups west of the column 11
each, 1,516 cells with 101 flops, 3.1 % of the base's 48,764 instances
without fill and decaps and 18,518 µm² of cell area. They are placed by
``flow/spares.tcl`` before the first global placement, centred on their grid
points, so placement, repair and the tree work around them. Gates and ties
are fixed, don't-touch cells. The names are ``spare_COLUMN_ROW_KIND_N`` on
the grid (column 0 at the west and row 0 at the south),
``spare_channelPHASE_N_KIND_N`` in the pin channels and
``spare_south_N_KIND_N`` in the south strip, N counted from the west.

Metal revision M1 of release 1.2 showed three gaps in the plan of that base,
whose groups held only the two-input gates, the mux and the a21oi. A decode
that synthesis does not leave on one net cost a whole tree of two-input gates
(the ID read took five groups for one compare of 20 bits), so every group now
has a four-input NAND and NOR, which halve such a tree. A fix that needed
state could not be made in metal, so every group now has a flop. The table
wrapper registers inside the pin channels were served only from the channel
mouths, up to about 900 µm away, so the channels and the south strip now
have groups of their own.

Spare flip-flops. The flop's clock pin is connected to clk when the group is
created, so the tree builder hangs it on a leaf like any other register, and
a fix only rewires D, Q and, where it needs a reset, RESET_B. A flop with
its clock pin tied fails sign-off's constrained check (run 24), which is why
the groups of release 1.1 had none. The flops are fixed but not
don't-touch, because the tree builder stops on a don't-touch sink. They are
plain flops, so scan replacement and the chains leave them out, and with D
tied and Q open they lie on no timing path, so hold repair never touches
them. The tree carries
4,573 clk sinks instead of 4,472 (run 39).

The floorplan check counts the grid groups against the grid, requires a
group in every pin channel and in the south strip, each inside its own band,
and checks that every group holds its planned cells, fixed, with each input
tied high or low as planned by a tie of the group, its outputs open, and
each flop's clock pin reaching clk through the tree. It reports the farthest
register from a group centre east of the column, in the pin channels and in
the south strip (134.0, 139.0 and 123.9 µm on the final layout of run 39),
and fails above 150 µm.

Power grid. Metal1 rails follow the rows. TopMetal1 straps run north-south
(2.2 µm, 75.6 µm pitch between straps of either net) and are the block's
supply pins, and the rails join them through via stacks wherever they cross.
Metal5 straps run east-west (2.2 µm, 75.6 µm pitch) half a row off the rails
and join the TopMetal1 straps. Each table has Metal5 straps of its own (2 µm,
14 µm pitch) across its Metal4 supply pins, with VDD! and VDDARRAY! on VDD
and VSS! on VSS.

The VDD rails east of the SRAM column start at x 819.84 µm, just east of the
TopMetal1 VDD strap at x 817.48 µm, which therefore has no via stack to them,
and every row ends about 72 µm east of the last VDD strap (x 1,951.48 µm). In
release 1.2 both stretches were fed from one side, until M1 added a strap
over the west end; the east end held the block's worst VDD node (run 29).
Two more TopMetal1 VDD straps of the same width now lie over the ends of the
rows, one over the west end of the rows east of the SRAM column (x 821.865
to 824.065 µm) and one over the east end of every row (x 2,020.86 to
2,023.06 µm), with via stacks to every VDD rail and Metal5 strap. The grid
script places them from the column's east edge and the row extents, more
than twice the TopMetal1 spacing from the next strap, because the grid
generator drops a strap that comes closer, and stops if either is missing.
They are supply pins like the other straps, and release 1.2's straps stay in
place. The VSS straps lie about 34 µm from the ends of the rows, and VSS
needs no such strap (run 38).

Decoupling. After routing and the hold ECO, the finishing stage puts a decap
cell into every row gap that holds one (sg13g2_decap_8, then sg13g2_decap_4)
and plain fill into the rest, outside the placement blockages. The base of
run 46 holds 80,340 sg13g2_decap_8 and 6,049 sg13g2_decap_4, which give
2.96 nF between VDD and VSS at the typical corner (release 2.0: 2.97 nF,
run 40; release 1.2: 3.03 nF, run 25). The capacitance per cell is measured by an AC analysis of the kit's
cell netlists with its MOS models (``make decap-capacitance``):

.. list-table::
   :header-rows: 1

   * - cell
     - typical (1.2 V, 25 °C)
     - slow (1.08 V, 125 °C)
     - fast (1.32 V, -40 °C)
   * - sg13g2_decap_8
     - 35.47 fF
     - 33.77 fF
     - 36.87 fF
   * - sg13g2_decap_4
     - 17.92 fF
     - 17.07 fF
     - 18.62 fF

The figure counts gate oxide only. The wells, the junctions and the
non-switching capacitance of the logic come on top and are not estimated.
For scale, one 170 MHz cycle of the 40.4 mW of run 46 at 1.2 V draws about
0.20 nC, which would lower the supply by about 0.07 V if the decaps alone
delivered a whole cycle's charge. Dynamic drop is not checked, by sign-off
or by the project's own checks. Static drop is. The kit's deck passed with
decaps in the fill in run 24, so no decap is kept away from any neighbour.

Clocks and scan. clk enters on the south edge at 0.45 of the die width,
under the east-west centroid of its sinks, and ring_clk on the west edge.
Scan is stitched by placement into eight chains: chains 0 to 6 hold the clk
flops, split west to east with lengths equal within one flop, and chain 7
the ring_clk flops.
No chain ends on a synchronizer's first stage, and each chain's last flop
drives scan_out through an AND with scan_en.

Clock tree. The tree is built from the clk pin with a sink slew bound of
0.16 ns at the slow corner, its trunk on Metal4 and Metal5 at double width and
spacing. The SRAMs' input hold times (up to 0.48 ns at the fast corner) are
met with delay cells in the pin channels, about one for each functional SRAM
input.

SRAM clock advance. At 5.882 ns each SRAM must be clocked well ahead of its
read registers (see Speed grade). The tree builder balances the SRAMs' small
subtree against the registers without regard for the read path, and with a
fixed delay buffer in front of each SRAM clock pin the first layout at
5.882 ns gave only 0.211 to 0.320 ns of advance (run 35). After the tree's
repairs, the flow therefore moves each SRAM clock pin from its leaf buffer's
net to the net one level up. Where that would put the pin more than 0.55 ns
ahead of its read registers, or earlier than the latest register less
0.55 ns, it gets a delay buffer, and a second one where one is not enough.
The latter bound keeps the skew over every register and SRAM clock pin
inside its 0.6 ns target, since the latest registers (about 1.6 ns on the
final base) set its top end. A leaf buffer left without loads is removed. A
pin left on a net over the fanout limit of 8 moves up once more where that
net has room, and a pin short of its advance moves up two levels where the
net one level up is full. The step compares the slow corner's late arrivals
alone, and measures the advance again after each change rather than
predicting a buffer's delay.

Insertion delay, skew and each SRAM's advance (the mean arrival at its 64
read registers less the arrival at its clock pin) are measured over every
register and SRAM clock pin by the project's clock figures script, since
sign-off's own figures count registers alone. At the slow corner with the
constraints' derates, insertion is the late arrival at the latest sink, and
skew the largest late arrival at one sink less the early arrival at another,
less the late less early arrival at the last driver pin that the two share.
The advance is taken midway between early and late arrival. The script fails
below an advance of 0.368 ns, the least of release 1.2, so that the read
paths keep at least the advance they had. Up to run 66 the insertion and
skew were also taken midway between early and late arrival, without OCV, as
the table's earlier columns give them.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run 35
     - run 36
     - run 40 (release 2.0)
     - run 46 (release 2.1)
     - run 67 (release 2.3, with OCV)
   * - insertion delay
     - at most 2.7 ns
     - 1.432 ns
     - 1.437 ns
     - 1.588 ns
     - 1.456 ns
     - 1.651 ns
   * - skew
     - at most 0.6 ns
     - 0.392 ns
     - 0.558 ns
     - 0.576 ns
     - 0.527 ns
     - 0.632 ns
   * - SRAM advance
     - at least 0.368 ns
     - 0.211 to 0.320 ns
     - 0.387 to 0.471 ns
     - 0.424 to 0.524 ns
     - 0.403 to 0.459 ns
     - 0.298 to 0.461 ns
   * - setup, slow corner (sign-off)
     - met
     - -0.086 ns
     - +0.139 ns
     - +0.160 ns
     - +0.198 ns
     - +0.091 ns
   * - hold, fast corner (sign-off)
     - met
     - +0.100 ns
     - +0.101 ns
     - +0.115 ns
     - +0.070 ns
     - +0.106 ns

With OCV the skew misses its target on every product, and the mainline's
table 3 residual SRAM is short of the least advance, while its read paths
keep +0.129 ns and the worst setup path is a ring core register path at
+0.091 ns (runs 67 and 68).

Tree through the gates. The tree builder takes every gate's clock pin as a
sink and builds a subtree under each gate, balanced against the rest. Its
leaf clusters stay at 8 sinks, the fanout limit of the kit's Liberty on
clocks. The gated groups lie together in their units, and the builder puts
one level under a table address gate (one sg13g2_buf_4 for 6 or 8
registers), three under each 64-bit group (a buffer and 12 inverters, about
5 registers on each leaf) and four under the LMS accumulators (96 buffers for
640 registers). The builder's own skew bound is 0.45 ns, 0.15 ns under the
target: at 0.6 ns the leaves in the pin channels came out up to 0.1 ns later
after routing than the builder estimated, and the skew over every register
and SRAM pin reached 0.660 ns (run 45). The tree of release 2.1 has 869 clock
buffers and inverters, 661 of them leaf buffers with 7.2 clock pins each, and
they draw 7.2 mW against 12.9 mW in release 2.0 (run 46).

Hold repair. Hold is repaired after the tree and again at global route, and
once more after detailed routing on the extracted routes, with a 50 ps margin
for sign-off's lower capacitance at the fast corner. That last repair is a
scripted ECO on the routed database: only its new cells move and only their
nets are routed again (59 cells in run 20).

Timing across levels. The block is one flat level, so no flat timing across a
hierarchy is needed.

Metal fill
----------

Every layout is filled as its last stage, after the final checks and
before the GDS, so that no earlier stage and no DEF through 5_final changes.
We use the platform's density fill into the database rather than the kit's
KLayout filler on the GDS. The fill then lies in the DEF that sign-off
reads, whose routing check traces it against every wire, revision B is
filled from its own database in the same stage, and the router's extraction
can time the layout with it. The KLayout filler also fills only inside a
seal ring, which a block does not have.

The kit's density rules ask for 35 to 60 % of each metal over the die, at
least 25 % of Metal1 to Metal5 in every 800 µm window (at most 75 %), 25 to
70 % of TopMetal1 and TopMetal2, 35 to 55 % of Activ and 15 % of GatPoly.
With the platform's own shapes (5 x 2 µm, 1.2 µm apart, 1.0 µm from wires)
Metal2 to Metal5 reached only 27 to 34 % over the die and 21 % in the
windows over the lanes (run 55), because the lanes' routing leaves few gaps
that wide. The fill therefore uses the kit's smallest shapes and spaces on
Metal2 and Metal3 (squares of 5, 2 and 1 µm, 0.5 µm apart and 0.42 µm from
wires) and squares of 5, 3 and 1.5 µm at 0.6 µm on Metal4 and Metal5. The
derivative, whose logic is denser, needs the smaller shapes. Metal1,
TopMetal1, Activ and GatPoly meet their rules with the platform's shapes
and with the cells, so no Activ or GatPoly fill is added. TopMetal2 belongs
to the chip and gets none.

Fill beside and over a wire adds to its capacitance. The wires of every path
within 0.25 ns of failing, timed without the fill, keep it 1.5 µm away on
their own layer and the metal layers next to it. TopMetal1 stays out of this
keep-out, so that its fill follows the supply straps alone and revision B's
equals the base's. Sign-off's extraction leaves the fill out, so the fill
stage times each layout with the router's extraction with and without the
fill, by class of endpoint (reports/6_fill_summary.rpt), and the README
gives that change beside each sign-off figure.

The kit's density deck is not among the checks that the specification's
limits define, and one of its rules, the least global TopMetal2 density
(TM2.c, 25 %), judges a layer that belongs to the chip: the block may draw
no TopMetal2, so the rule can hold only on the chip. The sign-off
configuration of each level, the sign-off of record, therefore runs the rule
set of the specification's limits without the density deck; its drc, lvs and
routing checks still read the filled GDS and DEF, and the routing check
traces the fill for shorts. A second configuration of each level
(signoff/NAME_density.toml) is the configuration of record with the deck
added. ``make signoff`` and ``make signoff-compact`` run its drc on the same
GDS, with an output folder of its own. There every density rule must pass
but TM2.c, which stands open in the pending list under the density
configurations' names alone, so that no open row can cover an item of a
configuration of record.

Revision B
----------

Revision B is the same block with the waveform exit on the north edge. It is
built as an ECO on the routed, signed-off base, with the RTL and the netlist's
logic unchanged, and both revisions are delivered.

What changes
~~~~~~~~~~~~

- wave_out[71:0] leaves on the north edge instead of the east edge. The 72
  pins lie on Metal2, two tracks (0.96 µm) apart, in the east-most 300 µm of
  the north edge that the base keeps free of pins. Bit 0 is the west-most
  pin, so bit 71 is still the bit nearest the north-east corner and the bus
  turns the corner without crossing itself. The row ends 5 µm inside the east
  core edge, over the output buffers (x 1,950.72 to 2,018.88 µm, in the east
  third of the 2,034.24 µm edge).
- The output delay of corr_samples and corr_frame is 3.9 ns instead of
  3.2 ns. Every other budget of the specification stands, in both modes.

The constraints of revision B source the base's and set only the new corr
output delay, so the two revisions cannot drift apart.

At 5.882 ns the 3.9 ns output delay leaves 1.77 ns inside the block. The
corr outputs of release 2.1's base have +0.653 ns at 3.2 ns in sign-off (run
46), so they would miss by about 0.05 ns at 3.9 ns, and the ECO's timing
repair closes them. On that base nine corr outputs missed after the pin
move, by up to 0.082 ns in the flow's timing. The repair resized 14 cells,
moved 7 and added 37 hold buffers (0.10 % of the base's 49,683 instances),
keeping 0.05 ns in hand for the routes that follow it. Revision B's corr
outputs then have +0.100 ns at 3.9 ns in sign-off. Its wave_out pins are
those of release 1.2's revision B.

What stays frozen
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - RTL and logic
     - unchanged, proved equal to the base's netlist and to the RTL
   * - clock tree
     - the base's, cell for cell and place for place; every register stays
       on the leaf buffer or gate that drives it in the base
   * - die, core, rows and SRAMs
     - unchanged
   * - every pin but wave_out
     - same shape, layer and place
   * - power grid
     - TopMetal1 straps and TopVia1 unchanged
   * - cells added, resized or moved
     - together at most 3 % of the base's instances, fill and decaps
       excluded, spare cells included, as counted in the ECO's summary of
       the routed base (1,490 of 49,683)
   * - spare cells and decaps
     - the base's, in the same places, but the decaps that give way to the
       ECO's new cells

How the ECO is applied
~~~~~~~~~~~~~~~~~~~~~~

The ECO runs on a copy of the base's final database and writes a database,
DEF, netlist, SPEF and GDS of its own:

#. Fill and decaps are removed and the incremental global route is opened.
#. The 72 wave_out pins are placed on the north edge, and the wires of their
   nets are removed.
#. The global route is closed over those nets, and they are routed in detail.
   The antennas of the detailed wires are checked, and repaired only where
   the check finds a fault.
#. The layout is extracted as in the base flow and timed with revision B's
   constraints at the slow and fast corners. Only where that leaves a setup,
   hold, slew, capacitance or fanout miss are cells repaired: every other cell
   is locked while the new and resized ones are legalized, and only their
   nets are routed again.
#. Decaps and fill are placed again as in the base, which puts every decap
   back in its base place where no cell was added. The router's checker and
   the antenna check run, and the results are written and extracted.

Clock nets, clock buffers, clock gates and every register are marked
don't-touch for the whole ECO, so no repair can change the tree or move a
register off its leaf.

Revision B is signed off as ``gavdos_lin_170-revb``, frozen against the
routed base with the 3 % goal. Because the specification's corr_* budget of
3.2 ns binds first in sign-off, ``make check-revb-sdc`` checks the 3.9 ns in
the revision's constraints. ``make check-revb-pins`` compares its pins with
the base's and ``make check-revb-pins-table`` with release 1.2's revision B.

Compact derivative
------------------

The compact derivative (release 3.0) is release 2.1's RTL in a smaller die,
for a chip that has the area but not the outline of the mainline. It keeps
every target of release 2.1: 170 MHz and every timing budget in both modes at
the three corners, at most 48.0 mW on the workload run, latency 7,
throughput 4 and waveform bus 2, insertion at most 2.7 ns and skew at most
0.6 ns with the SRAM advance, 3 % static drop per rail, signals on Metal1 to
Metal5, a 1.6:1 rectangle with its long side east-west, the pins by name,
edge and bit order, spare cells within 150 µm of every register, and both
floorplan variants. Its die is at most 2,150,000 µm², 17.5 % under the
mainline's 2,606,716 µm². It is signed off as ``gavdos_lin_170c`` and
``gavdos_lin_170c-revb`` against the specification's own limits for it,
and built by the mainline's scripts with ``make VARIANT=compact``, which
reads flow/compact/settings.tcl after the mainline's settings. Nothing that
the mainline builds changes with it.

Outline. At 1.6:1 the core's height fixes its area, and the table column
sets the height. A turned table would be 784.48 µm tall, and only Metal5
crosses a table, so the column stays upright and every bus crosses it
east-west.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - rows
     - 301: four pairs of 73, three gap rows, six rows over the column
   * - core (301 rows of 3,800 sites)
     - 1,824.00 x 1,137.78 µm, aspect 1.603
   * - die, with the mainline's core margin
     - 1,844.16 x 1,160.46 µm, 2,140,074 µm²
   * - utilization, cells without fill and SRAMs over the core
     - 62 % after routing
   * - spare rows
     - one: 302 rows give 2,147,045 µm², 303 rows 2,154,016 µm²

Column. Each coefficient table stands on the first row boundary 90 µm above
its residual table's top, which gives a channel of 90.62 µm (21 usable rows,
one fewer than the mainline's 94.4 µm channel) and pairs of 73 rows. Measured
from a row boundary as in the mainline, the channel would be 94.4 µm, the
pairs 74 rows, and the die 2,192,240 µm² (design review, row C2). The
lowest residual table stands on the core's south edge. The six rows over the
column carry its keep-out and the supply straps and hold no cell. The
waveform band and the south strip of the mainline are gone.

Crossings. wave_in and every west-edge port (ring, reference, sensor,
ring_clk, ring_rst_n) enter on Metal5 and cross the column over the tables,
between the tables' Metal5 straps. A pin takes every other Metal5 track that
no supply strap at the edge covers: wave_in from the top of the west edge
down, the others from its bottom up, bit 0 the lowest of each bus. The
corridor west of the tables keeps its write-bus trunks on Metal2 and Metal4.
The ports' buffers stand east of the column, so each crossing is an
unbuffered Metal5 wire of about 800 µm.

Regions. East of the column the mainline's order stands: the free strip at
the channel mouths (60 µm), the interpolator and the table arbiter (150 µm),
the LMS unit (180 µm), then lanes 0 to 3 (156 µm each), each over the full
height. The ring node and its reset synchronizer take the logic area's
south-west corner under the free strip and the interpolator
(210 x 100 µm), beside their west-edge ports. Waveform stage 1 takes a box of
16 rows east of the free strip at the north edge, and stage 2 one at the
north-east corner, over lane 3. The local density east of the column is
about 55 %, against about 40 % in the mainline.

Pins. Every pin keeps its mainline name, edge and bit order; positions follow
the floorplan and stand in the pin plan tables (tests/cases/pins_compact_base.csv
and pins_compact_revb.csv, written by ``make pin-plan-tables``).

- corr_samples of every lane stand on the north edge over the lane itself,
  corr_frame after lane 0's. Lane 3 ends 5 µm short of the reserve, so its
  16 pins stand 2.4 µm apart.
- The east-most 120 µm of the north edge is kept for revision B's 72
  wave_out pins (68.2 µm at two Metal2 tracks), inside the edge's east third.
  The mainline's 300 µm would leave lane 3 no north edge (row C1).
- adc_samples stand under their lanes. The test ports, which the column now
  covers at the mainline's 40 to 200 µm, stand 10 to 170 µm east of it.
  clk and rst_n are at 0.57 of the die width, under the clock sinks'
  centroid in the LMS strip.
- West-edge ports are on Metal5, north and south pins on Metal2, wave_out
  of the base on Metal3 on the east edge.

``make check-pin-plan`` compares a layout's pins with the table, names every
missing or extra pin and every move, and holds them to the plan's rules: a
corr pin off its lane, a pin in the reserve, a revision B wave_out pin
outside it, and a bus out of bit order each fail it.

Power grid. The mainline's grid script, on the new outline: Metal5 and
TopMetal1 straps at 75.6 µm, the tables' Metal5 straps at 14 µm, and the
row-end VDD straps at x 821.865 and 1,830.78 µm. The drop analysis feeds
the grid at the TopMetal1 straps' crossings with the chip's TopMetal2 straps
as the integration notes assume (208 VDD and 168 VSS points).

Spare cells. The grid east of the column is 7 x 8 groups at 144.9 x
142.2 µm, so no point of it is more than 143.6 µm from a group centre, and
each pin channel has four groups on its split line. There is no south strip
and no group in it. 72 groups hold 1,072 cells with 72 flops on the tree.

Clock tree. The tree builder keeps the mainline's settings (cluster size 8,
skew bound 0.45 ns). A smaller bound was tried and made the read registers
earlier against their SRAMs (run 50). In the smaller die the tree is
shallower, so moving an SRAM clock pin one level up gave too little
advance. A pin short of 0.368 ns plus 0.05 ns moves up one more level, and
each delay buffer in front of an SRAM clock pin takes the size (x1 to x8, or
none) that leaves the pin the most room between the least advance, the most
advance and the skew bound. ring_clk enters on the west edge and crosses the
column unbuffered to the ring node's tree.

Closure. The derivative's base is placed, repaired and routed against
revision B's constraints, whose corr output delay of 3.9 ns holds the
base's 3.2 ns as well, because the narrower lanes left the output registers
far from their pins and revision B missed 3.9 ns by 0.104 ns on a base made
for 3.2 ns (run 51). Sign-off of the base reads the base's constraints. The
hold ECO stage also repairs setup, new and resized cells only, since hold
repair on the sensor inputs across the column left a delay cell on a setup
path.

Revision B on the derivative is the mainline's ECO script with the
derivative's settings: wave_out on Metal2 in the 120 µm reserve, bit 0
west-most, corr outputs at 3.9 ns, the tree frozen, at most 3 % of the
derivative base's 49,164 instances touched (1,474).

Derivative with one residual table
----------------------------------

The derivative with one residual table (releases 4.0 and 4.1) is the compact
derivative's function with the four 64x64 residual tables in one 256x64
SRAM, in a die of at most 2,000,000 µm². A 64x64 table is mostly periphery
(12.3 µm² a bit against 5.7 µm² in the 256x64), so the macro area falls from
574,680 to 465,902 µm², with three macros, three wrappers and a pin channel
fewer. It keeps every target of the compact derivative: 170 MHz and every
timing budget in both modes at the three corners, at most 48.0 mW on the
workload run, latency 7, throughput 4 and waveform bus 2, insertion at most
2.7 ns and skew at most 0.6 ns with the SRAM advance, 3 % static drop per
rail, signals on Metal1 to Metal5, 1.6:1 with the long side east-west, the
pins by name, edge and bit order, spare cells within 150 µm of every register,
metal fill and both floorplan variants. It is signed off as
``gavdos_lin_170m`` and ``gavdos_lin_170m-revb`` against the specification's
limits for it, and built with ``make VARIANT=single``.

Behaviour. For every input sequence every port of the derivative equals the
mainline RTL's at every edge. The register map, the ring's address map, the ID
value, the update's 44 edges, the LMS apply's length and release edge, the
arbiter's priority and a ring access's latency are those of the sections
above. Its RTL is its own file set (designs/gavdos_lin_170m.json): the units
that change stand in rtl/single/ under the mainline's module names, and every
other unit is the mainline's file. Its LMS unit handles a swap as the
mainline's does (see *LMS unit*).

Memory. The residual table is one RM_IHPSG13_1P_256x64_c2_bm_bist at address
{phase, bin}, where phase and bin are bits 8 to 7 and 6 to 1 of a ring
address. Its wrapper (gavdos_resid_table) registers the address, data and
enables as every wrapper does, and has four registers on A_DOUT: the read
register, which takes every word read and stands for phase 3, and a holding
register for each of phases 0 to 2, which takes a word of its own phase only.
All four load at the same edge, so a read presented in cycle t is in its
phase's register after edge t+3, as in the compact derivative. The phase of
each read travels with its read flag, because the address register may
already hold the next access when the word returns. Each of the four
registers, the address and the data registers has its own clock gate,
enabled only when it loads. The four registers hold 256 bits, as the
mainline's four read registers do.

Single port. The arbiter grants every table to one requester at a time, so
no two readers ever meet on the port, and each requester issues at most one
access per cycle. The readers use the port as follows.

.. list-table::
   :header-rows: 1

   * - reader
     - accesses
     - word in its register
     - used
   * - interpolator update (step s of the grant)
     - read of phase p, bin at step p, for p = 0 to 3
     - after the edge that starts step 3 + p
     - field k at the saturation step 12 + 8k (steps 12, 20, 28 and 36); the grant lasts to step 41
   * - LMS apply (grant edge t)
     - read of each learned phase p at t + p, for p = 0 to 3; write of phase p at t + 8 + 4p
     - after edge t + 3 + p
     - fields of phase p in cycles t + 3 + 4p to t + 6 + 4p; phase 0's word is taken by the first field at edge t + 4, with no cycle of slack
   * - ring access (grant edge t)
     - one read or one write of {phase, bin}
     - after edge t + 3
     - read half taken at edge t + 4

The interpolator adds the residual at the saturation step instead of at the
accumulator's start. Each field starts from 2048, and the coefficient is
c = sat16(((v + 2048) >>> 12) + R), where v is the weighted sum of the four
corners and R the residual field. This is the same number as the mainline's
sat16((R x 4096 + 2048 + v) >>> 12), because R x 4096 is a multiple of 4096,
and neither sum overflows. With one port, phases 2 and 3 could not be in
their registers by step 4, where the mainline starts the accumulator. Each
reader reads phase 3 last, and no other read reaches the port before the
reader's last use, so the read register still holds phase 3's word when its
fields are taken. The apply's reads end at t + 3, before its first write at
t + 8, and it releases the tables at the same edge as in the mainline.

Floorplan. The column stands on the west side and is stacked from the core's
south edge: the pair of coefficient tables 2 (upper, R0, pins down) and 3
(lower, mirrored, pins up), the pair of tables 0 and 1 in the same way, then
the residual table mirrored with its pins up and its own channel above it.
The LMS unit takes the strip north of that channel, beside the residual table
that it writes, with the west-edge ports beside it. East of the column stand
the free strip at the channel mouths, the interpolator and the arbiter at full
height, the ring node in the south-west corner under them, and lanes 0 to 3.
The outline was sized from the local densities rather than the utilization
alone: a strip of about 810 x 250 µm holds the LMS unit at about 57 %, and the
lanes then get about 170 µm each.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core (290 rows of 3,654 sites)
     - 1,753.92 x 1,096.20 µm, aspect 1.600
   * - die, with the mainline's core margin
     - 1,774.08 x 1,118.88 µm, 1,984,983 µm² (291 rows would give 1,998,707 µm², too close to the limit)
   * - pair channel
     - 92.90 µm: the upper table on the first row boundary 90 µm above the lower table's top
   * - gap between the pairs and under the residual table
     - 5.96 µm, the keep-out rounded up to a row
   * - residual channel
     - 58.88 µm (at least 56 µm, rounded up to a row)
   * - column, from the south core edge to the strip's floor
     - 850.50 µm
   * - LMS strip
     - 809.64 x 245.70 µm, 65 rows
   * - free strip, interpolator, lanes
     - 70, 190 and 170.88 µm wide (lane 3 171.64 µm)
   * - utilization, cells without fill and SRAMs over the core
     - about 60 %

The residual channel was first 40 µm. The 256 holding and read register
outputs leave it at its east end towards the interpolator and the ring core,
and with the LMS write data and the sensor and ring wiring there the global
route kept 629 tracks over capacity at the channel's mouth in one trial.
At 56 µm the mouth has 40 % more horizontal tracks (run 62).

Pins. Every pin keeps its mainline name, edge and bit order, with positions
in the pin plan tables (tests/cases/pins_single_base.csv and
pins_single_revb.csv).

- The west-edge ports (wave_in, ring_clk, ring_rst_n, ring_in, ring_out, ref
  and sens) stand on Metal5 beside the LMS strip, on every other track that
  no supply strap covers: wave_in from the top of the edge down, the others
  from the strip's floor up. None crosses the column, and their buffers stand
  in the strip near the pins.
- corr_samples of every lane stand over the lane itself, and the east-most
  120 µm of the north edge is kept free for revision B's wave_out.
- adc_samples stand under their lanes. clk and rst_n are at 0.495 of the die
  width (x 878.4 µm), under the clock sinks' centroid, and the test ports
  75 to 235 µm east of the column.

Power grid, spare cells and clock tree. The mainline's grid script on the new
outline, fed at the TopMetal1 straps' crossings with the chip's TopMetal2
straps (signoff/power_sources_170m.toml). The spare grid east of the column
is 7 x 8 groups, the LMS strip has a grid of 6 x 2 groups, and each pair
channel and the residual channel has four groups on one row: 80 groups and
1,220 cells. The tree builder keeps the compact derivative's settings, with
each SRAM clock pin held between 0.418 and 0.47 ns ahead of its read
registers on the placement estimate. At 0.55 ns, the compact derivative's
bound, the coefficient tables' pins came 0.50 to 0.53 ns ahead and the skew
over every register and SRAM clock pin reached 0.732 ns (run 62). The routes
then move the pins against their read registers by up to 0.1 ns, and the
upper channels' registers by up to 0.3 ns, where the builder's wires go
round the tables, so the hold ECO trims the SRAM clock on the extracted
routes: a pin that misses its window (the least advance and the skew target
with OCV, each with 0.03 ns of margin, the advance first) has its delay
buffer resized or taken out (runs 63 and 67).

Closure. As in the compact derivative, the base is laid out against revision
B's corr output delay of 3.9 ns, and the hold ECO also repairs setup. The
west-edge ports' buffers are moved to their pins after port buffering, fixed
there once legal, and their pin nets kept from repair.

Scan enable. Raising scan_en makes every gate transparent. With it raised
outside the shift mode while an update or an apply uses the tables, the
holding registers take the last word read instead of keeping their phases'
words, which the mainline's four read registers keep, and later corrected
samples can differ. No mode of this specification does so: the functional
mode holds scan_en at 0, and in the shift mode the chains overwrite the
registers.

Revision B is the mainline's ECO script with these settings: wave_out on
Metal2 in the 120 µm reserve, bit 0 west-most, corr outputs at 3.9 ns, the
tree frozen, at most 3 % of the base's 48,727 instances touched (1,461).

Release history
---------------

Releases 2.2 and 3.1 are releases 2.1 and 3.0 with metal fill, the kit's
density rules, the current density check of the supply grid and the
mission-mode power, with the RTL, the locked limits and every layout stage
before the fill unchanged (runs 55 to 57). Runs 56 and 57 ran the density
rules inside the sign-off configurations, which left every level open on
TM2.c. The configurations of record then left the density deck to density
configurations of their own, and the same layouts were signed off (runs 58
and 59). Releases 2.1 and 3.0 build from commit 5ca1c7f, whose sign-off
configurations leave the density rules out.

Release 4.0 (see Derivative with one residual table) is the third
product beside releases 2.2 and 3.1, whose RTL, netlists and layouts it
left as released (runs 61 to 66). Releases 2.3, 3.2 and 4.1 change the LMS
unit's handling of a swap in both RTL sets, time the hand-off views with the
block's tree and extraction, take the clock figures with OCV, and keep the
tree stage within the fanout limit, so every product has a new layout (runs
67 and 68). The tables of targets against results of releases 4.0, 3.1 and
2.2 follow, as their README gave them. Their clock figures were taken midway
between early and late arrival, without OCV.

Targets and results of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 is the first layout of the derivative with one residual table.
Sign-off figures come from the whole sign-off runs of the base
(``gavdos_lin_170m``) and revision B (``gavdos_lin_170m-revb``) in ``make
signoff-single`` from a clean checkout of ``02429c6`` (run 65), whose layouts and
figures equal those of the runs with --record (run 64), unless a row names
another source. Sign-off's extraction leaves the fill out, and the clock figures
are taken with the fill, midway between early and late arrival, without OCV.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - base
     - revision B
     - source
   * - die area
     - at most 2,000,000 µm², 1.6:1, long side east-west
     - 1,984,983 µm² (1,774.08 x 1,118.88 µm), core 1.600:1 in 290 rows
     - same
     - sign-off goals, floorplan check
   * - function
     - every port equal to release 3.1's at every edge
     - locked bench, 12 of 12 runs; lockstep against release 3.1's RTL equal
       over 4 million cycles (CI) and 6 x 20 million (sign-off make); both bad
       cases refused
     - same RTL
     - sign-off bench, ``make lockstep-short lockstep-long lockstep-cases``
   * - power, workload run, typical corner
     - at most 48.0 mW
     - 40.8 mW
     - 40.8 mW
     - sign-off power
   * - mission-mode power, after the table load
     - for the chip's budget
     - 49.6 mW typical (73.0 pJ per corrected sample at 680 MS/s), 60.2 mW fast
     - 49.7 mW typical (73.1 pJ), 60.2 mW fast
     - ``make mission-power``; release 3.1 47.3 mW (69.6 pJ)
   * - throughput, latency, waveform bus
     - 4 samples per cycle; at most 10, 7 kept; exactly 2
     - 4.0, 7, 2
     - same RTL
     - bench workload run
   * - setup at 170 MHz, slow corner, 5 % OCV, 210 ps uncertainty, extracted
     - met
     - +0.126 ns (a flag of the residual wrapper's holding registers)
     - +0.126 ns
     - sign-off slack
   * - hold, fast corner
     - met
     - +0.131 ns
     - +0.131 ns
     - sign-off slack
   * - SRAM read paths
     - met
     - +0.143 ns (residual table), +0.243 ns (coefficient tables)
     - same
     - endpoint sorter on sign-off's timing
   * - corr_samples output delay
     - 3.2 ns (revision B 3.9 ns)
     - +1.001 ns at 3.2 ns
     - +0.301 ns at 3.9 ns
     - endpoint sorter, ``make check-revb-sdc``
   * - west-edge inputs
     - sens_* 2.9 ns, wave_in 3.6 ns, ref_* 2.9 ns
     - +0.358 ns (sens), +0.571 ns (wave_in), +1.303 ns (ref)
     - same
     - endpoint sorter
   * - scan shift at 25 MHz
     - met
     - +4.174 ns setup
     - same
     - sign-off slack, mode shift
   * - clock insertion and skew, every register and SRAM clock pin, with the
       fill
     - at most 2.7 ns and 0.6 ns
     - 1.764 ns, 0.589 ns
     - the base's tree, 1.764 ns, 0.589 ns
     - own clock figures script
   * - SRAM clock advance over its read registers, with the fill
     - at least 0.368 ns
     - 0.410 to 0.448 ns
     - same tree
     - own clock figures script
   * - clock gates
     - enabled no more often than release 2.0 loads the group
     - 32 gates pass, the residual wrapper's six with exactly release 2.0's
       counts of the four tables' loads
     - same
     - gate activity check, own table
   * - utilization
     - about 60 %
     - 60.8 %
     - same
     - sign-off placement
   * - pins
     - the mainline's names, edges and bit order; west ports beside the LMS
       strip
     - 391 pins as the pin plan, every corr pin over its lane, 120 µm reserve
       free
     - wave_out in the reserve, bit 0 west-most
     - ``make check-pin-plan``, ``check-revb-pin-plan``
   * - signal layers
     - Metal1 to Metal5
     - Metal2 to Metal5
     - same
     - sign-off routing
   * - static IR drop
     - 3 % per rail
     - 0.20 % (2.36 mV) on VDD, 0.24 % (2.93 mV) on VSS
     - same
     - sign-off ir
   * - supply-grid current density
     - the technology LEF's DC average limit
     - worst 0.50 of the limit, on a 0.26 µm Metal1 supply pin of a NAND gate
     - worst 0.50 of the limit
     - ``make current-density``, at the mission-mode power
   * - metal density
     - the kit's density rules
     - ``gavdos_lin_170m_density.toml``, drc only: SIGNOFF PARTIAL, drc OPEN, 3
       of 4 items passed; every rule met (Metal1 to Metal5 38.0 to 43.4 % over
       the die, Activ 38.5 %, GatPoly 24.0 %, TopMetal1 35.0 %), TM2.c open
       (TopMetal2 0.00 % against 25 %)
     - ``gavdos_lin_170m_revb_density.toml``: SIGNOFF PARTIAL, drc OPEN, 3 of 4
       items passed; the same densities within 0.04 %, TM2.c open
     - density configurations in ``make signoff-single``; TM2.c in tb/pending
       under their names
   * - DRC and LVS
     - clean
     - 0 markers, 118,100 instances matched
     - same
     - sign-off drc, lvs
   * - spare cells
     - every register within 150 µm of a group
     - 80 groups, 1,220 cells, farthest register 138.5 µm
     - kept
     - floorplan check,
       [doc/spare_cells_single.rst](doc/spare_cells_single.rst)
   * - ECO size
     - at most 3 % of the base's 48,727 instances
     - 
     - 0 cells touched
     - sign-off goals and frozen
   * - equivalence
     - netlist equal to the RTL
     - proof of the placed and final netlists against the derivative's RTL;
       sign-off's rtl check proves 14,045 of 14,737 points, 692 on random
       cycles
     - sign-off equiv against the base, own proof against the RTL
     - ``make equivalence``, sign-off


Targets and results of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 is release 2.1's RTL in a die 17.5 % smaller, a level beside
the mainline, with metal fill. Sign-off figures come from the whole sign-off
runs of the base (``gavdos_lin_170c``) and revision B (``gavdos_lin_170c-revb``)
in ``make signoff-compact`` from a clean checkout of ``b6d9d43`` (runs/58), on
the layouts of runs/56, unless a row names another source. Sign-off's extraction leaves the fill
out, so beside each slack stands the change that the fill makes in the
router's extraction of the same layout (reports/6_fill_summary.rpt, runs/55);
the clock figures are taken with the fill.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - base
     - revision B
     - source
   * - die area
     - at most 2,150,000 µm², 1.6:1, long side east-west
     - 2,140,074 µm² (1,844.16 x 1,160.46 µm), core 1.603:1 in 301 rows
     - same
     - sign-off goals, floorplan check
   * - power, workload run, typical corner
     - at most 48.0 mW
     - 39.3 mW
     - 39.4 mW
     - sign-off power, power breakdown
   * - mission-mode power, after the table load (673,575 to 707,159 ns of the workload run)
     - for the chip's budget
     - 47.3 mW typical (69.6 pJ per corrected sample), 57.7 mW fast; release 1.2: 54.1 mW (96.6 pJ)
     - 47.4 mW typical (69.7 pJ), 57.8 mW fast
     - sign-off power on the window, ``make mission-power``; release 1.2 ``make release-1-2-mission-power`` (runs/60)
   * - throughput, latency, waveform bus
     - 4 samples per cycle; at most 10, release 2.1's 7 kept; exactly 2
     - 4.0, 7, 2
     - same RTL
     - bench workload run
   * - setup at 170 MHz, slow corner, 5 % OCV, 210 ps uncertainty, extracted
     - met
     - +0.195 ns (sens_valid across the column); fill -0.029 ns
     - +0.195 ns; fill -0.029 ns
     - sign-off slack; fill stage
   * - hold, fast corner
     - met
     - +0.121 ns; fill -0.001 ns
     - +0.121 ns; fill -0.001 ns
     - sign-off slack; fill stage
   * - SRAM read paths
     - met
     - +0.240 ns; fill +0.004 ns
     - +0.240 ns; fill +0.004 ns
     - sign-off timing table; fill stage
   * - corr_samples output delay
     - 3.2 ns (revision B 3.9 ns)
     - +1.165 ns at 3.2 ns; fill -0.054 ns
     - +0.465 ns at 3.9 ns; fill -0.054 ns
     - sign-off timing table, ``make check-revb-sdc``; fill stage
   * - west-edge inputs across the column
     - ref_*, sens_* 2.9 ns; wave_in 3.6 ns
     - +0.195 ns (sens), +0.903 ns (wave_in); fill at most -0.029 ns
     - same
     - sign-off timing table; fill stage
   * - scan shift at 25 MHz
     - met
     - +3.616 ns setup; fill not timed in shift mode
     - +3.616 ns setup
     - sign-off slack, mode shift
   * - clock insertion delay, every register and SRAM clock pin, with the fill
     - at most 2.7 ns
     - 1.734 ns (without fill 1.701 ns)
     - the base's tree, 1.734 ns
     - own clock figures script
   * - clock skew, same pins, with the fill
     - at most 0.6 ns
     - 0.506 ns (without fill 0.497 ns)
     - 0.506 ns
     - own clock figures script
   * - SRAM clock advance over its read registers, with the fill
     - at least 0.368 ns
     - 0.378 to 0.401 ns (without fill 0.373 to 0.398 ns)
     - 0.378 to 0.401 ns
     - own clock figures script
   * - clock gates
     - enabled no more often than release 2.0 loads the group
     - 38 gates, each enabled in at most 2.2 % of the cycles
     - same
     - gate activity check
   * - utilization
     - about 62 %
     - 62.3 %
     - 62.3 %
     - floorplan check
   * - pins
     - the mainline's names, edges and bit order
     - 391 pins as the pin plan, every corr pin over its lane, 120 µm reserve free
     - wave_out in the reserve, bit 0 west-most
     - ``make check-pin-plan``, ``make check-revb-pin-plan``
   * - signal layers
     - Metal1 to Metal5
     - Metal2 to Metal5
     - same
     - sign-off routing
   * - static IR drop
     - 3 % per rail
     - 0.13 % (1.51 mV) on VDD, 0.17 % (2.01 mV) on VSS
     - same
     - sign-off ir, feeds at the assumed TopMetal2 crossings
   * - supply-grid current density
     - the technology LEF's DC average limit on every VDD and VSS wire and via
     - worst 0.41 of the limit, on a 0.25 µm Metal1 supply pin of a buffer; rails 0.31, vias 0.04, TopMetal1 straps 0.02
     - worst 0.41
     - ``make current-density``, at the mission-mode power
   * - metal density
     - the kit's density rules
     - ``gavdos_lin_170c_density.toml``, drc only: SIGNOFF PARTIAL gavdos_lin_170c-density, drc OPEN, 3 of 4 items passed; every rule met (Metal1 to Metal5 37.2 to 42.1 % over the die, Activ 37.8 %, GatPoly 22.9 %, TopMetal1 35.0 %), TM2.c open (TopMetal2 0.00 % against 25 %)
     - ``gavdos_lin_170c_revb_density.toml``: SIGNOFF PARTIAL gavdos_lin_170c-revb-density, drc OPEN, 3 of 4 items passed; the same densities, TM2.c open
     - density configurations in ``make signoff-compact`` (runs/58); TM2.c in tb/pending under their names
   * - DRC and LVS
     - clean
     - 0 markers, matched
     - same
     - sign-off drc, lvs
   * - spare cells
     - every register within 150 µm of a group
     - 72 groups (7 x 8 grid and 16 in the channels), 1,072 cells, farthest register 142.1 µm
     - kept
     - floorplan and spare check, doc/spare_cells_compact.rst (doc/spare_cells_compact.rst)
   * - ECO size
     - at most 3 % of the base's 49,164 instances
     - 
     - 0 cells touched, 72 nets rerouted
     - sign-off goals and frozen
   * - equivalence
     - netlist equal to the RTL
     - proof of the placed and final netlists; sign-off rtl proves 15,534 of 16,209 points, 675 on random cycles
     - sign-off equiv against the base, own proof against the RTL
     - ``make equivalence``, sign-off



Targets and results of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mainline drops into the place of the 140 MHz block of release 1.2: the
same outline, the same pins by name, edge, layer, shape and position, and
the same behaviour cycle for cycle. Release 2.2 is release 2.1 with metal
fill. Sign-off figures come from the whole sign-off runs of the base
(``gavdos_lin_170``) and revision B (``gavdos_lin_170-revb``) in ``make signoff``
from a clean checkout of ``b6d9d43`` (runs/58), on the layouts of runs/56,
unless a row names another source. Beside each slack stands the change that the fill makes in the
router's extraction, as for the derivative; the clock figures are taken
with the fill. Run numbers refer to runs/.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - base
     - revision B
     - source
   * - power, workload run, typical corner
     - at most 48.0 mW
     - 40.4 mW (release 2.0: 61.5 mW)
     - 40.5 mW
     - sign-off power, power breakdown
   * - mission-mode power, after the table load (673,575 to 707,159 ns of the workload run)
     - for the chip's budget
     - 48.4 mW typical (71.1 pJ per corrected sample at 680 MS/s), 59.0 mW fast; release 1.2, the 140 MHz block, in the same window of its run: 54.1 mW (96.6 pJ at 560 MS/s)
     - 48.4 mW typical (71.2 pJ), 59.0 mW fast
     - sign-off power on the window, ``make mission-power``; release 1.2 ``make release-1-2-mission-power`` (runs/60)
   * - throughput
     - 4 samples per cycle
     - 4.0
     - same RTL
     - bench workload run
   * - latency, ADC word to corrected word
     - at most 10 cycles, release 1.2's 7 kept
     - 7
     - same RTL
     - bench workload run
   * - waveform bus latency
     - exactly 2 cycles
     - 2
     - same RTL
     - bench workload run
   * - setup at 170 MHz (5.882 ns), slow corner, 5 % OCV, 210 ps uncertainty, extracted
     - met
     - +0.198 ns (ring core register path); fill 0.000 ns
     - +0.100 ns (corr_samples at 3.9 ns); fill -0.040 ns
     - sign-off slack; fill stage
   * - hold, fast corner
     - met
     - +0.070 ns; fill +0.008 ns
     - +0.119 ns; fill -0.004 ns
     - sign-off slack; fill stage
   * - SRAM read paths
     - met
     - +0.261 ns; fill +0.006 ns
     - +0.261 ns; fill +0.006 ns
     - sign-off slack, endpoint sorter; fill stage
   * - corr_samples output delay
     - 3.2 ns (revision B 3.9 ns)
     - +0.653 ns at 3.2 ns; fill -0.123 ns
     - +0.100 ns at 3.9 ns; fill -0.040 ns
     - sign-off slack, endpoint sorter, ``make check-revb-sdc``; fill stage
   * - scan shift at 25 MHz
     - met
     - +3.910 ns setup; fill not timed in shift mode
     - +3.910 ns setup
     - sign-off slack, mode shift
   * - clock insertion delay, every register and SRAM clock pin, with the fill
     - at most 2.7 ns
     - 1.488 ns (without fill 1.456 ns)
     - 1.488 ns
     - own clock figures script
   * - clock skew, same pins, with the fill
     - at most 0.6 ns
     - 0.541 ns (without fill 0.527 ns)
     - 0.541 ns
     - own clock figures script
   * - SRAM clock advance over its read registers, with the fill
     - at least release 1.2's 0.368 ns
     - 0.410 to 0.467 ns (without fill 0.403 to 0.459 ns)
     - 0.410 to 0.467 ns
     - own clock figures script
   * - clock gates
     - enabled no more often than release 2.0 loads the group
     - 38 gates, each enabled in at most 2.2 % of the cycles
     - same
     - gate activity check
   * - cells
     - 31,000 planned, 62,000 ceiling
     - 40,956 synthesized, 38,515 without buffers and ties; 49,675 placed, 1,516 spare cells among them, fill and decaps aside
     - 37 hold buffers added, 14 cells resized, 7 moved
     - sign-off size and placement, revision B summary
   * - outline
     - release 1.2's: core 2,014.08 x 1,258.74 µm
     - same, die 2,606,716 µm²
     - same
     - sign-off placement, floorplan check
   * - utilization
     - 50 %, at most 52 % with the spares
     - 51.2 %
     - the base's cells and 37 hold buffers
     - floorplan check
   * - pins
     - release 1.2's by name, edge, layer, shape and position
     - 391 pins equal, 6 VDD strap shapes added
     - 391 equal to release 1.2's revision B
     - ``make check-pins``, ``make check-revb-pins-table``
   * - signal layers
     - Metal1 to Metal5
     - Metal2 to Metal5, no wire above
     - same
     - sign-off routing
   * - static IR drop
     - 3 % per rail
     - 0.15 % (1.82 mV) on VDD, 0.11 % (1.29 mV) on VSS
     - 0.15 % (1.82 mV) on VDD, 0.11 % (1.35 mV) on VSS
     - sign-off ir, feeds at the assumed TopMetal2 crossings
   * - supply-grid current density
     - the technology LEF's DC average limit on every VDD and VSS wire and via
     - worst 0.42 of the limit, on a 0.25 µm Metal1 supply pin of a buffer; rails 0.31, vias 0.04, TopMetal1 straps 0.01
     - worst 0.45
     - ``make current-density``, at the mission-mode power
   * - metal density
     - the kit's density rules
     - ``gavdos_lin_170_density.toml``, drc only: SIGNOFF PARTIAL gavdos_lin_170-density, drc OPEN, 3 of 4 items passed; every rule met (Metal1 to Metal5 39.8 to 46.0 % over the die, Activ 38.0 %, GatPoly 25.3 %, TopMetal1 35.3 %), TM2.c open (TopMetal2 0.00 % against 25 %)
     - ``gavdos_lin_170_revb_density.toml``: SIGNOFF PARTIAL gavdos_lin_170-revb-density, drc OPEN, 3 of 4 items passed; the same densities, TM2.c open
     - density configurations in ``make signoff`` (runs/58); TM2.c in tb/pending under their names
   * - DRC and LVS
     - clean
     - 0 markers, LVS matched
     - same
     - sign-off drc, lvs
   * - spare cells
     - not specified
     - 101 groups with nand4, nor4 and a flop on the clock tree; every register within 139 µm of a group
     - kept in place
     - floorplan and spare checks
   * - ECO size
     - at most 3 % of the base's 49,683 instances (fill and decaps aside)
     - 
     - 58 of 1,490 (37 added, 14 resized, 7 moved)
     - sign-off goals and frozen
   * - equivalence
     - netlist equal to the RTL
     - proof of the placed and final netlists against the RTL (scan_en at 0); sign-off's rtl check proves 15,534 of 16,209 compare points and runs random cycles on the rest, registers of the lanes' kernel multipliers
     - proof against the base's netlist (sign-off equiv) and against the RTL (own proof)
     - ``make equivalence``, sign-off equiv and rtl
   * - RTL against release 2.0
     - every register as in release 2.0, but the table wrappers'
     - LMS unit, interpolator and ring core proved equal with the gates as enables; the table wrappers differ only in their address, write data and read registers
     - same RTL
     - ``make release-equivalence``

The design is one flat level, so there is no flat timing across a hierarchy.
The RTL of release 2.1 is release 2.0's (metal revision M1's function) with
the clock gates, frozen at commit ``c4a9b86``. How each equivalence figure was
reached is in the verification note.


Release 2.0 (commit d1cd8e8, layouts of b9dcc5a, runs 40 to 42) is the
170 MHz grade without the gates of release 2.1. It draws 61.5 mW on the
workload run and is built from its own commit.

Release 1.2 (commit c582ee7) added metal revision M1 to both floorplan
variants of release 1.1: a change in metal only, on the routed base's spare
cells, that clipped every corrected sample symmetrically, changed the ID to
0x4C494E02 and added the VDD strap over the west end of the rows east of the
SRAM column. M1's ECO, its sign-off configurations and its make targets stay
at that commit, and M1 is built from there. Its records are runs 28 to 33.

Its function is the base function of release 2.0. M1's patch was applied once
to the RTL, testbench and documents (commit 3b293ab), and the RTL and
testbench of release 2.0 equal a copy of commit c582ee7 patched with it,
file for file. What M1 taught the spare plan is taken up in Floorplan and
clocking.

Release 1.1 (commit a40b2bb, layouts of ca6fa0b, runs 25 to 27) added spare
cells, decaps and stand-alone hand-off constraints to release 1.0 (commit
76a03e9, runs 20 to 23). Each release builds from its own commit with its
own ``make signoff``, and its sign-off records stand in its runs. A sign-off
of an old commit against today's lock fails the lock check alone, because
the lock now holds M1's testbench and the 170 MHz limits (design review,
row G2).
