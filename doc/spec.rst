Gavdos-LIN specification
========================

Gavdos-LIN is the digital linearizer behind the four-way time-interleaved
12-bit ADC of the radar receiver. The ADC runs at 560 MS/s, and the block takes
one word of four samples per 140 MHz clock cycle, one sample from each
sub-converter phase. It returns four corrected 16-bit samples per cycle, with no
stall. Each sample is corrected by a short polynomial kernel whose coefficients
follow the die temperature and the supply through interpolated tables and a
learned residual.

The block is one flat level, ``gavdos_lin``, in the IHP SG13G2 kit. Flat timing
across a hierarchy is not needed, since there is no hardened partition.

This document gives the bit-exact behaviour that the reference model and the
testbench follow. The RTL is frozen at commit 566561b, after the first routed
sign-off run asked for no RTL change. A later RTL change needs a reason from
a report, a review or a failing test. The ports and registers are tabulated in *Gavdos-LIN
interface*, which also gives the outcome wherever two requests meet on one
resource.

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
   y = sat16((s + 8192) >>> 14)

so the sum is rounded half up to Q1.15 and then saturated. The identity set
(c1 = 16384, the others 0) returns y = x exactly.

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
block passes samples through unchanged until the first swap.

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
- no LMS apply is pending or running (see *LMS*);
- no other requester holds the tables (see *Table access*).

The update raises its table request at the edge after these hold, and takes
as the set's code the last accepted sensor code, including one accepted at
that same edge. The grant follows one edge later when no other requester holds
the tables. From the request edge, the sixteen coefficients go out on the
broadcast bus in four bursts of four, and the complete flag is set 44 edges
after the request edge when the grant comes at once. The update counts as
running, and holds the tables, from its request edge until its flag is set,
so a second update cannot start while the first one's words are still on the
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
(the word captured with adc_frame = 1) into R3, if the complete flag is set
at that edge. The flag clears at the same edge, and the set's code becomes the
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
sens_ready are both 1. sens_ready is 1 whenever the core is out of reset, no
update is running (from its request edge until its flag is set) and no clear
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

Pairing. ref_ready is 1 whenever the core is out of reset. A reference is
taken at an edge where ref_valid is 1. If a pick is open, the reference closes
it as a pair: PAIR_COUNT increments and the phase advances. A reference that
arrives while no pick is open is dropped and DROP_COUNT increments. A pick
that receives no reference in its window ends unpaired,
MISS_COUNT increments, and the phase stays. The unit then stays quiet for
REF_QUIET cycles, raising no ref_start and dropping every reference, so a late
reference cannot be paired with a later pick. Counted from the last edge E of
the missed window, the next ref_start rises at edge E + REF_QUIET + 2, or later
where the 16-cycle spacing or LMS_EN holds it back. After a core reset the unit is
quiet for REF_QUIET's reset value (256 cycles) for the same reason.

Accumulation. For each completed pair of phase p, with err = ref_sample - y
(17 bits, both in Q1.15), the unit adds ``err * t_k`` to a 40-bit accumulator acc[p][k] for
each field k, and increments count[p]. A pair is not accumulated when the
active set is the identity set, when count[p] has already reached
N = 2^AVG_LOG2, or when a swap happened at an edge after the one that raised
its ref_start, up to and including the edge after its reference was taken. It still
counts as a pair and advances the phase. With KERNEL_TERMS = 3 the square
field is neither accumulated nor changed, since c2 does not reach the output.

Apply. Corrections are applied once per active set, at the swap that replaces
it, so that every pair of a set measures the same coefficients. When a swap
replaces a set that was not the identity, each phase p with count[p] = N gets

::

   sh    = 16 + AVG_LOG2 + STEP_SHIFT
   delta = (acc[p][k] + 2^(sh-1)) >>> sh
   R[bin][k] = sat16(R[bin][k] + delta)

for every field k, in its residual table, at the temperature bin of the
replaced set's code. Phases with fewer pairs are left alone. All accumulators
and counts then clear. The step is the mean correction over N pairs times
2^-STEP_SHIFT, so it stays stable for any chirp length, and the 40-bit
accumulators keep the mean's resolution below one LSB of the residual.
Because an apply first reaches the output with the set after next, the loop
has one set of delay, and four full-scale terms can give it a gain of up to
four. STEP_SHIFT must therefore be 3 or more for the loop to settle. Smaller
values are allowed but can oscillate.

The apply is a read, modify and write of one word in each applied residual
table. The unit holds the tables from its read to its last write, and the next
update starts after it, so the new shadow set contains the updated residual.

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

The ring node keeps a synchronized copy of the core's reset, which a ring reset
sets (core taken as in reset) until the synchronizer has passed the core's
real state. While it is set, every request to a core address is answered at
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
     - 140 MHz (7.142 ns)
     - everything but the ring node
   * - ring_clk
     - 50 MHz (20 ns), asynchronous to clk
     - the ring node and its side of the crossing
   * - clk and ring_clk in shift
     - 25 MHz (40 ns)
     - every scan flop

Clock gates sit in front of the active and shadow coefficient registers of
each lane, one for the active set and one for each shadow coefficient (four
to a lane with three terms). Each gate is a test-enabled latch gate behind a
wrapper, and test_mode holds it open. Other registers with a load condition
use a plain enable.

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
sens_ready and ref_ready rise after the third clk edge, and a ring word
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
flag, the LMS accumulators and counts, the sensor code and the marker pipeline
(from adc_frame in R0 on),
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
acknowledge low. The core's reset state is not affected.

Minimum lengths. rst_n must stay low for at least 16 clk cycles (114 ns).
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
     - clk 140 MHz, ring_clk 50 MHz
   * - shift
     - 1
     - 1
     - both 25 MHz

test_mode bypasses the reset synchronizers (each domain's reset then follows its
pin) and holds every clock gate open. Scan is full scan with eight chains,
each within one clock domain: seven in the clk domain and one in the ring
domain, stitched by placement. No chain ends on a synchronizer's first stage.
scan_out is gated by scan_en, so it is constant 0 in func. SRAMs are not
scanned.

Ports and registers
-------------------

Every port, with its edge, clock and budget, and every register are tabulated
in *Gavdos-LIN interface*, together with the outcome where requests meet.
ref_phase is the one port beyond the architecture's list. It was added for the
second review's case 1 and falls under the reference converter's budget.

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
cycle t is in the read register after edge t+3.

Size
----

The first synthesis of the whole RTL at the slow corner, with registers kept,
gave 39,232 cells without synthesis buffers and ties for ``KERNEL_TERMS`` = 4
and 34,214 for 3. Three terms is nearer the planned 31,000, so
``KERNEL_TERMS`` is 3 (square term left out). The layout flow builds for
speed, which gives 38,731 cells for three terms, within the specification's
ceiling of 62,000. The lanes hold about 60 % of the standard-cell area, the
LMS accumulators and the interpolator most of the rest.

Floorplan and clocking
----------------------

The block is a rectangle of 1.6:1, long side east-west, sized for 50 %
utilization counted as standard cells without fill plus SRAMs over the core
area.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - placed standard cells, scan and design repair included
     - 675,844 µm²
   * - growth still to come for the clock tree and timing repair
     - 18 %
   * - SRAMs
     - 574,679 µm²
   * - core (347 rows of 4,373 sites)
     - 2,099.04 x 1,311.66 µm
   * - die
     - 2,119.20 x 1,334.34 µm
   * - utilization after placement, and with the growth
     - 45.0 % and 49.3 %
   * - standard cells after routing, fill excluded
     - 695,817 µm²
   * - utilization after routing
     - 46.1 %
   * - signal layers
     - Metal2 to Metal5

The core is (675,844 x 1.18 + 574,679) / 0.5 = 2,744,350 µm² at 1.6:1, rounded
up to whole rows and sites. The tree and repairs added less than the 18 %
allowed for, so the routed block fills 46.1 % of the core. From the routed
area, 50 % at 1.6:1 would give a core of 2,016 x 1,260 µm. The core margin is 10.08 µm at the east and west
edges (21 sites) and 11.34 µm at the north and south edges (3 rows).

SRAM column. The eight tables stand in one column flush with the west core
edge, all pins down (R0), phase 0 at the top and the coefficient table of each
phase above its residual table. Every table faces a pin channel of its own
directly below it, which holds its wrapper registers and ends at the top of
the next table. A channel is at least 54 µm tall, sized for the about 150 nets
that leave it at its east end on Metal3 and Metal5. Every table sits on a row
boundary, so the channels measure 55.10 to 56.70 µm, and the column is about
1,181 µm tall with its channels. A band of 16 rows (60.48 µm) above it carries
the waveform bus and room for its 72 west-edge pins at 0.84 µm, and no cell is
placed in that band over the column. The strip south of the column is
68.04 µm tall and must keep at least 60 µm for the ring node and its west-edge
ports. The keep-out around each table is 5 µm east-west and one row (3.78 µm)
north-south.

Regions. Placement regions hold each unit's registers and their fan-in logic.
Each table wrapper is fenced in the pin channel under its table, without its
fan-in, and no other cell is placed there at placement. A free strip of 60 µm
east of the column, at the channel mouths, takes the cells of no region, such
as the ring core and the table write multiplexers. The interpolator and the
table arbiter take a 150 µm strip east of it, the LMS unit a 160 µm strip at
the lane row's west end, and lanes 0 to 3 share the rest from west to east
(about 235 µm each), each over the full height. The ring node and its reset
synchronizer lie in the strip south of the column. Waveform stage 1 sits east
of the free strip in the band, stage 2 in the north-east corner. Buffers and
tie cells that placement adds join the region or channel of their neighbours
when all their neighbours lie in it.

Pins. adc_samples of phase p lie on the south edge under lane p, and
corr_samples of lane p on the north edge over it, except that lane 3's
corrected samples sit over the east part of lane 2, because the east-most
300 µm of the north edge stay free for the revision B waveform exit. wave_in
enters at the top of the west edge and wave_out leaves at the top of the east
edge. The ring, reference and sensor ports with ring_clk and ring_rst_n lie
on the west edge beside the south strip, clk and rst_n on the south edge at
0.45 of the width, and the test ports on the south edge, west part. Pins are
on Metal2 (north and south) and Metal3 (east and west).

Power grid. Metal1 rails follow the rows. Metal5 straps run east-west (2.2 µm
wide, 75.6 µm pitch) and TopMetal1 straps north-south (2.2 µm, 75.6 µm pitch),
and the TopMetal1 straps are the block's supply pins. Each table has Metal5
straps of its own (2 µm, 14 µm pitch) across its Metal4 supply pins, with
VDD! and VDDARRAY! on VDD and VSS! on VSS.

Clocks and scan. clk enters on the south edge near 0.45 of the width, close
to the centroid of its sinks, and ring_clk on the west edge. Scan is stitched
by placement into eight chains: chains 0 to 6 hold the clk flops, split west
to east with lengths equal within one flop, and chain 7 the ring_clk flops.
No chain ends on a synchronizer's first stage, and each chain's last flop
drives scan_out through an AND with scan_en.

Clock tree. The tree is built from the clk pin with a sink slew bound of
0.16 ns at the slow corner, its trunk on Metal4 and Metal5 at double width and
spacing. Each SRAM clock pin hangs behind a buffer of its own, which clocks the
SRAMs about 0.3 to 0.4 ns ahead of the latest registers, inside the skew
target. Their input hold is then met with delay cells in the pin channels
(1,107 in the routed block). Insertion delay and skew are measured over every
register and SRAM clock pin by the project's clock figures script, since
sign-off's own figures count registers alone.

Timing across levels. The block is one flat level, so no flat timing across a
hierarchy is needed.
