Run 50: SRAM clock advance in the compact derivative
===================================================

Run 49's tree left table 3's pair short of the least advance of 0.368 ns::

   clk         4552      8      1.436     0.558  g_table[0].u_resid.rdata[0]$_DFF_P_/CLK
                                                 g_table[0].u_resid.u_sram/A_CLK
   SRAM advance 0.368 ns, g_table[3].u_coef
   SRAM advance 0.360 ns, g_table[3].u_resid
   FAIL

The mainline's tree step moves each SRAM clock pin one level up and then
adds delay buffers where the advance is too large. In the mainline every
pin came out at 0.54 to 0.79 ns after the move and got a buffer. In the
smaller die the tree is shallower, and the move gave only 0.33 to 0.53 ns,
so no buffer was added and table 3, the pair nearest the clock entry, stayed
at 0.33 ns at the tree and 0.36 ns after routing.

Fix, in flow/cts.tcl: a pin short of 0.368 ns plus a margin of 0.05 ns for
the repairs and routes that follow moves up one more level, through clock
buffers only. That gave six pins 0.56 to 0.75 ns, and the delay buffer pass
brought them back, but two pins came out at 0.348 and 0.354 ns after
routing. Their buffers had been added for the skew bound, not for too much
advance: the channel registers are the latest sinks, 0.13 ns apart from one
table to the next, which leaves some SRAM pins a window of only 30 to 40 ps
between the least advance and the skew bound, narrower than one buffer's
delay. So each delay buffer now takes the size (sg13g2_buf_1, _2, _4 or
_8, or none) that leaves its pin the most room inside the three bounds, on
the tree's estimate. This is a setting of the derivative
(sram_clock_buffer_sizes); the mainline keeps its single size, and its
layouts are byte-equal to release 2.1's.

A tighter builder skew bound was tried once on the same placement, since
it would narrow the registers' spread, and rejected:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion
     - skew
     - SRAM advance
     - flow's setup WNS
   * - builder bound 0.45 ns, one more level
     - 1.447 ns
     - 0.555 ns
     - 0.348 to 0.492 ns (fails)
     - +0.146 ns
   * - builder bound 0.35 ns, one more level
     - 1.393 ns
     - 0.511 ns
     - 0.290 to 0.429 ns (fails)
     - +0.072 ns
   * - builder bound 0.45 ns, one more level, sized delay buffers
     - 1.421 ns
     - 0.543 ns
     - 0.370 to 0.483 ns
     - +0.139 ns

At 0.35 ns the read registers came earlier against their SRAMs, as in the
mainline's run 45. The derivative keeps the mainline's 0.45 ns.

The advance of 0.370 ns on table 0's coefficient table was thin. The
layout of run 51, whose placement changed with the corr outputs timed at
3.9 ns, gives 0.373 to 0.398 ns with a skew of 0.497 ns.
