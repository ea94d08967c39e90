Gavdos-LIN interface
====================

This note gives everything that is seen at the ports and registers of
``gavdos_lin``, fully enough to verify the block from outside. The behaviour
behind it (kernel, interpolation, swap and LMS arithmetic) is in *Gavdos-LIN
specification*.

Revisions
---------

Release 2.1 is the 170 MHz grade of the block with clock gating, delivered in
two layouts that share every port and register but for what the table gives.
Nothing at the ports or registers changed from release 2.0, whose function
and layouts it replaces.

.. list-table::
   :header-rows: 1

   * - layout
     - wave_out exit
     - corr output delay
   * - base
     - east edge
     - 3.2 ns
   * - revision B
     - north edge, east end
     - 3.9 ns

In both, a word's corrected samples leave 7 cycles after it enters, four
samples per cycle, and every corrected sample lies in -32767 to 32767. The
clip is symmetric, so a result of -32768 or below reads 0x8001, never
0x8000, and the identity set turns ADC code 0x800 into -32767. The ID
register reads 0x4C494E02.

Every port, register address and outcome in this note is that of release
1.2, which runs at 140 MHz. Release 1.2's M1 layouts have the same function.
Its base and revision B, without M1, saturate to -32768 to 32767 and read
0x4C494E01.

The compact derivative (releases 3.0 to 3.2) is the mainline's RTL in a
smaller die. The derivative with one residual table (releases 4.0 and 4.1)
holds the four residual tables in one SRAM, and for every input sequence in
the functional mode its ports equal the mainline RTL's at every edge, so this note
holds for it unchanged, residual words at 0x2000 + 128 x phase + 2 x bin +
half included. Only raising scan_en outside the shift mode while the tables
are in use can make them differ (*Gavdos-LIN specification*, Derivative with
one residual table).

Ports
-----

Inputs are sampled and outputs launched on the rising edge of the clock in the
last column. Budgets count from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 10 14 38

   * - port
     - dir
     - edge
     - clock
     - budget (ns)
     - meaning
   * - clk
     - in
     - south
     -
     -
     - core clock, 170 MHz (25 MHz in shift)
   * - rst_n
     - in
     - south
     - async
     -
     - core reset, active low, at least 16 clk cycles
   * - ring_clk
     - in
     - west
     -
     -
     - ring clock, 50 MHz, asynchronous to clk (25 MHz in shift)
   * - ring_rst_n
     - in
     - west
     - async
     -
     - ring reset, active low, at least 4 ring_clk cycles
   * - adc_samples[47:0]
     - in
     - south
     - clk
     - 2.9
     - one word of four 12-bit samples, phase p in [12p+11:12p]
   * - adc_frame
     - in
     - south
     - clk
     - 2.9
     - marks the word as the first of a chirp
   * - corr_samples[63:0]
     - out
     - north
     - clk
     - 3.2
     - four corrected samples, lane p in [16p+15:16p], 7 cycles after the word, each in -32767 to 32767
   * - corr_frame
     - out
     - north
     - clk
     - 3.2
     - adc_frame delayed with its word
   * - wave_in[71:0]
     - in
     - west
     - clk
     - 3.6
     - waveform bus from the chirp generator
   * - wave_out[71:0]
     - out
     - east
     - clk
     - 3.6
     - waveform bus to the DAC interface, wave_in delayed by exactly 2 cycles
   * - ref_start
     - out
     - west
     - clk
     - 2.9
     - one-cycle pulse, the reference converter samples
   * - ref_phase[1:0]
     - out
     - west
     - clk
     - 2.9
     - sub-converter phase whose instant the converter samples
   * - ref_valid
     - in
     - west
     - clk
     - 2.9
     - a reference sample is on ref_sample
   * - ref_sample[15:0]
     - in
     - west
     - clk
     - 2.9
     - reference sample, Q1.15
   * - ref_ready
     - out
     - west
     - clk
     - 2.9
     - 1 from the edge after the core leaves reset
   * - sens_valid
     - in
     - west
     - clk
     - 2.9
     - a sensor code is offered
   * - sens_temp[11:0]
     - in
     - west
     - clk
     - 2.9
     - temperature code, bin in [11:6], fraction in [5:0]
   * - sens_supply[7:0]
     - in
     - west
     - clk
     - 2.9
     - supply code, point in [7:6], fraction in [5:0]
   * - sens_ready
     - out
     - west
     - clk
     - 2.9
     - a code is taken at an edge where sens_valid and sens_ready are 1
   * - ring_in_valid
     - in
     - west
     - ring_clk
     - 8.0
     - a request word is on ring_in_data
   * - ring_in_data[31:0]
     - in
     - west
     - ring_clk
     - 8.0
     - request header or data word
   * - ring_out_valid
     - out
     - west
     - ring_clk
     - 8.0
     - a response word is on ring_out_data
   * - ring_out_data[31:0]
     - out
     - west
     - ring_clk
     - 8.0
     - response header or data word
   * - scan_en
     - in
     - south
     - both
     - 10.0 in shift
     - scan shift enable, opens the other clock gates, 0 in func
   * - test_mode
     - in
     - south
     - both
     - 10.0 in shift
     - bypasses the reset synchronizers and opens the lanes' clock gates, 0
       in func
   * - scan_in[7:0]
     - in
     - south
     - clk for [6:0], ring_clk for [7]
     - 10.0 in shift
     - chain inputs
   * - scan_out[7:0]
     - out
     - south
     - clk for [6:0], ring_clk for [7]
     - 10.0 in shift
     - chain outputs, 0 while scan_en is 0

Every output of a domain holds its reset value while that domain is in
reset: 0 for corr_*, ref_start, ref_phase, ref_ready, sens_ready,
ring_out_valid and ring_out_data. wave_out has no reset and keeps running.

ref_phase is valid with ref_start and holds its value until a reference
pairs, so between picks it shows the phase of the next pick. If ref_valid is
sampled high at edge t and closes the open pick, ref_phase takes the next
phase at edge t+1. A pick that times out leaves it as it is.

Register ring
-------------

A request is a header word, followed for a write by one data word, each a
ring_clk cycle with ring_in_valid = 1. Idle cycles may stand between the two.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - meaning
   * - request header
     - [31]
     - 1 write, 0 read
   * -
     - [30:16]
     - ignored
   * -
     - [15:0]
     - word address
   * - request data
     - [31:0]
     - write data
   * - response header
     - [31]
     - the request's write flag
   * -
     - [30:18]
     - 0
   * -
     - [17:16]
     - status: 0 done, 1 core in reset, 2 no such address
   * -
     - [15:0]
     - the request's address
   * - response data
     - [31:0]
     - read value, 0 for writes and errors

Every request is answered by exactly two consecutive words with
ring_out_valid = 1, the response header and the response data. The master
keeps at most one request outstanding. A header that arrives before the cycle
after the second response word is discarded without a response, together with
the data word of a discarded write, and sets RING_STATUS.OVERRUN. That data
word is the next word with ring_in_valid = 1, even where it arrives after the
response to the outstanding request.

Requests to RING_STATUS are answered by the ring node itself in every state of
the core. Every other request goes to the core across the clock crossing.
While the ring node's copy of the core reset is set, such a request is
answered at once with status 1, and a request already sent to the core is
withdrawn and answered with status 1. A response given at once has its header
launched at the first ring_clk edge after the one that takes the request's
last word.

A table word is written in two halves. A write to the low half (address bit
0 = 0) stores the data in the core's staging register and touches no table. A
write to the high half writes ``{data, staging}`` to the addressed word as one
64-bit write, whichever address the low half was written to. A read of either
half reads the word from the table and returns that half. The staging register
has no reset.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read 0 and
ignore writes. A write to a read-only register is done (status 0) and changes
nothing. Counters are 16 bits, saturate at 65535 and are cleared by a write of
any value. A write and an increment in the same cycle leave the counter at 0.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 12 36

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - read
     - 0x4C494E02
     - constant
   * - 0x0001
     - CTRL
     - read, write
     - 0
     - [0] INTERP_EN, [1] LMS_EN
   * - 0x0002
     - STATUS
     - read
     - 0x2
     - [0] COMPLETE, [1] ACTIVE_IDENTITY, [2] CODE_RECEIVED, [3] UPDATE_BUSY,
       [4] LMS_BUSY
   * - 0x0003
     - SWAP_COUNT
     - read, write clears
     - 0
     - [15:0] swaps
   * - 0x0004
     - SKIP_COUNT
     - read, write clears
     - 0
     - [15:0] markers that found the complete flag clear
   * - 0x0005
     - SENS_CODE
     - read
     - 0
     - last accepted code, [11:0] temperature, [19:12] supply
   * - 0x0006
     - ACTIVE_CODE
     - read
     - 0
     - code of the active set, as SENS_CODE
   * - 0x0007
     - LMS_CFG
     - read, write
     - 0x44
     - [3:0] STEP_SHIFT, [6:4] AVG_LOG2
   * - 0x0008
     - REF_DELAY
     - read, write
     - 0
     - [7:0] cycles from ref_start to the picked word
   * - 0x0009
     - REF_TIMEOUT
     - read, write
     - 256
     - [11:0] cycles a pick stays open
   * - 0x000A
     - REF_QUIET
     - read, write
     - 256
     - [11:0] quiet cycles after a timeout or a core reset
   * - 0x000B
     - PAIR_COUNT
     - read, write clears
     - 0
     - [15:0] completed pairs
   * - 0x000C
     - MISS_COUNT
     - read, write clears
     - 0
     - [15:0] picks that timed out
   * - 0x000D
     - DROP_COUNT
     - read, write clears
     - 0
     - [15:0] references with no open pick
   * - 0x1000 + 0x200p + 2w + h
     - coefficient table p, word w
     - read, write
     - none
     - h = 0 bits [31:0], h = 1 bits [63:32]
   * - 0x2000 + 0x80p + 2w + h
     - residual table p, word w
     - read, write
     - none
     - as above
   * - 0xFF00
     - RING_STATUS
     - read, write clears
     - 0x2 with the core in reset, 0x0 after a ring reset alone
     - [0] OVERRUN, [1] CORE_IN_RESET (read only)

COMPLETE is the central copy of the complete flag. ACTIVE_IDENTITY is 1 until
the first swap after reset. UPDATE_BUSY is 1 while an update runs. LMS_BUSY is
1 while a pick waits for its word or is open, and while an apply is pending or
running.

Write REF_DELAY, REF_TIMEOUT, REF_QUIET and LMS_CFG only while LMS_BUSY reads 0
with LMS_EN at 0. An apply that meets a write of LMS_CFG may use either value
in each field.

Test mode
---------

With test_mode high, each domain's reset follows its pin without the
synchronizers, and the lanes' clock gates are open. The other clock gates
follow scan_en alone: with scan_en high they are open, and with scan_en low
every register behind them loads exactly as in func, so the counters, status
and settings read after test mode are those of func. With scan_en low as
well, the coefficient registers of every lane load at each clk edge:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - registers
     - load at each clk edge
   * - shadow coefficients
     - the broadcast bus word, which between updates is the cross coefficient
       (c4) of phase 3 from the last whole update, and undefined before the
       first update
   * - active coefficients
     - the lane's shadow coefficients, or the identity set while the lane is
       in reset

At the ports, the word that enters R3 at the first clk edge with test_mode
high (the word captured three edges before it) is corrected with the shadow
set. Every later word is corrected with the bus word as c1, c3 and c4 (and c2
with four terms) in all four lanes. A marker acts on COMPLETE, SWAP_COUNT,
SKIP_COUNT, ACTIVE_CODE and the LMS unit as in func, while the lanes'
coefficient registers load as the table gives. COMPLETE changes only through a clear or an
update, as in func. The captured coefficients stay active when test_mode
falls. A core reset must therefore follow test mode before the corrected
samples are used again.

Before the first update after power-up the bus word is undefined, but it does
not change until an update starts. Every word after the first is then
corrected with one undefined value, the same in every coefficient of every
lane. corr_frame and the other outputs are not affected.

An update that runs in test mode proceeds as in func. sens_ready is 0 while it
runs, and COMPLETE is set at its end. The bus word then changes from cycle to
cycle, and each word is corrected with one bus word as every coefficient of
every lane. That value is one of the sixteen coefficients of the update or the
cross coefficient of one phase from the previous update, in an order that is
not specified. Every word that enters R3 from the fourth clk edge after
COMPLETE is set is corrected with the cross coefficient of phase 3 of the new
set. COMPLETE then marks a set that the shadow registers do not hold, and the
core reset that must follow test mode clears it.

Where requests meet
-------------------

One arbiter grants all eight tables to one requester at a time, in the fixed
order LMS apply, interpolator update, ring access, without pre-emption. The
table below gives the outcome for every pair of requests that can meet on one
word or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - ring write to a table while an update runs
     - The write waits until the update has sent its last word, then writes.
       The complete flag clears two cycles later, and a new update starts with
       the new contents. A marker in between swaps in the earlier set, which
       holds only old contents.
   * - ring read of a table while an update or an apply runs
     - The read waits for the grant. The value returned is the word after the
       update or apply.
   * - ring write to the residual word under an LMS apply
     - If the ring write was granted first, the apply reads the ring's value
       and adds its correction. Otherwise the write waits until the apply's
       last write, and the ring's value stands.
   * - LMS apply and the next update, after a swap
     - The apply runs first, and the update starts after its last write, so
       the new shadow set contains the updated residual.
   * - marker and the end of an update
     - The flag is set at the same edge as the last shadow write. A marker
       whose word enters R3 at the next edge or later swaps in the whole set.
       One that enters at that edge or earlier finds the flag clear and is
       counted in SKIP_COUNT.
   * - marker and a clear of the flag
     - A clear lands two cycles after its cause. A marker that enters R3 at the
       edge where the clear lands, or earlier, swaps in the complete set it
       finds, which holds only contents from before the cause.
   * - two markers in consecutive words
     - The first may swap. The second finds the flag clear and is counted in
       SKIP_COUNT.
   * - sensor code during an update
     - sens_ready is 0, and the code waits on the port until the update ends.
   * - sensor code equal to the shadow set's code
     - Taken, and nothing else changes.
   * - reference and a pick that has not opened yet
     - The reference is dropped and counted in DROP_COUNT.
   * - reference in the same cycle as the pick's timeout
     - The reference closes the pick as a pair. The timeout is not counted.
   * - counter write and increment in the same cycle
     - The counter is 0 afterwards.
   * - ring request and a core reset
     - Answered at once with status 1. A table write already issued to the
       arbiter before the reset took effect is complete, one not yet issued is
       lost.
   * - ring request and a ring reset
     - No response is sent. The core finishes an access it has already copied.
   * - request to no register or table and a core reset
     - Answered at once with status 2. The ring node decodes the address before
       it looks at its copy of the core reset.
   * - write header while a request is outstanding
     - The header and its data word are discarded and OVERRUN is set. The
       outstanding request is answered as usual.
   * - LMS_EN cleared while a pick waits or is open
     - The pick runs to its end. A reference in its window pairs with it and is
       accumulated as usual, otherwise it times out, counts in MISS_COUNT and
       starts the quiet period. LMS_BUSY stays 1 until the pick ends, and no
       pick starts while LMS_EN is 0.
