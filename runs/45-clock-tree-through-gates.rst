Run 45: the clock tree through the gates
========================================

The layout of ff367e8 (run 44) passed sign-off's clock checks, but the
project's own clock figures, over every register and SRAM clock pin, failed::

   clk         4581      8      1.640     0.660  g_table[1].u_resid.addr_q[0]$_DFF_P_/CLK
                                                 g_table[3].u_resid.u_sram/A_CLK
   FAIL
   clk skew 0.660 ns exceeds 0.600 ns
   SRAM advance 0.356 ns is below 0.368 ns

and one register path missed by 16 ps (u_ring_core.access_addr[12] to
read_half[28], launched from the ring core's gated access registers).

The tree builder had kept its skew at 528 ps against a bound of 600 ps (the
skew target), and estimated 86 ps more from routing. After routing the
latest sinks were leaves in the pin channels, the address registers behind
the table wrappers' new gates among them, and the skew that the SRAM clock
step had left at 0.55 ns grew past 0.6 ns. Making the SRAM pins later would
cost the advance, which table 0 already missed, so the latest leaves had to
come earlier. The builder's own bound is now a setting apart from the skew
target (flow/settings.tcl, clock_tree_skew).

In the same step the gate activity check found that the ring core's counter
gate opened on writes to every register, 5 cycles of the workload run in
which release 2.0 loads no counter. Its enable is now the union of the five
counters' own load conditions. The three trees below were built from one
placement of that RTL:

.. list-table::
   :header-rows: 1

   * - builder's skew bound
     - 0.60 ns
     - 0.45 ns
     - 0.35 ns
   * - builder's skew, and what it expects from routing
     - 524 + 90 ps
     - 448 + 84 ps
     - 276 + 110 ps
   * - insertion, own script
     - 1.509 ns
     - 1.456 ns
     - 1.617 ns
   * - skew, own script
     - 0.522 ns
     - 0.527 ns
     - 0.479 ns
   * - SRAM advance, own script
     - 0.365 to 0.442 ns (fails)
     - 0.403 to 0.459 ns
     - 0.260 to 0.365 ns (fails)
   * - flow's setup WNS, slow corner
     - +0.122 ns
     - +0.127 ns
     - +0.022 ns

At 0.35 ns the builder made the whole tree later (its earliest sink 1.125
against 0.90 ns), and the SRAM clock pins, one level up, were no longer far
enough ahead of their read registers. 0.45 ns passes every clock figure. The
layout rebuilt by make with that setting (THREADS 4) has a DEF identical to
the trial run's (THREADS 4 as well). Sign-off's timing, clock, electrical and
power checks on it::

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   figures: power_mw=40.428 setup_slack_ns=0.198 hold_slack_ns=0.0697

The tree through the gates has 869 clock buffers and inverters (release 2.0:
842), 661 of them leaf buffers driving 7.2 clock pins each (7.4). The leaf
clusters stay at 8 sinks, since the kit's Liberty limits fanout to 8 on
clocks too, and the gated groups sit together in their units, so the builder
puts one to three buffer levels under each gate. The clock buffers and
inverters draw 7.16 mW (12.88 mW in release 2.0), because the buffers under
a closed gate do not switch.
