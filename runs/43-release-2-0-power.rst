Run 43: where release 2.0's power goes
======================================

Release 2.0 draws 61.5 mW on the locked bench's workload run at the typical
corner, against release 1.2's 48.6 mW on the same run at 140 MHz. The
specification's 170 MHz limits now hold the power to 48.0 mW. Before any
change we summed sign-off's power of each instance of release 2.0's base with
``scripts/power_breakdown.py``. The input is ``power/instances.tsv`` and
``report.json`` of the base's whole sign-off run in run 41 (``make signoff``
from a clean checkout of 5546ad6, whose layout and RTL are those of d1cd8e8),
with the clock nets taken from its final DEF::

   Measured: 151,657 instances sum to 61.501 mW against power_mw 61.501 mW (+0.0000 %).

.. list-table::
   :header-rows: 1

   * - cell kind
     - cells
     - power (mW)
   * - flip-flops (spare flops included)
     - 4,691
     - 35.518
   * - clock gates
     - 16
     - 0.041
   * - leaf clock buffers
     - 636
     - 8.954
   * - other clock buffers and inverters
     - 206
     - 3.924
   * - other buffers, inverters and delay cells
     - 11,556
     - 5.269
   * - other logic
     - 30,452
     - 7.607
   * - SRAM macros
     - 8
     - 0.122
   * - fill, decap, tie and antenna cells
     - 104,092
     - 0.066

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - flip-flop power (mW)
     - flip-flop output switching (mW)
   * - lanes
     - 1,504
     - 12.314
     - 1.575
   * - LMS unit
     - 1,009
     - 7.269
     - 0.003
   * - table wrappers
     - 1,096
     - 7.027
     - 0.011
   * - interpolator
     - 358
     - 2.563
     - 0.002
   * - ring core
     - 278
     - 1.902
     - 0.008
   * - waveform stages
     - 144
     - 2.211
     - 0.603
   * - ADC and reference input registers
     - 66
     - 0.985
     - 0.281
   * - spare flip-flops
     - 101
     - 0.907
     - 0

The 2,741 flip-flops of the LMS unit, the table wrappers, the interpolator and
the ring core draw 18.8 mW, while their outputs switch almost never: about
7 µW each is the clock pin of a register that holds its value through a
load-enable multiplexer. The largest groups are the LMS accumulators (640
flip-flops, 4.61 mW), the table read registers (512, 3.66 mW) and the write
staging registers (512, 2.89 mW). The lanes' coefficient registers, which sit
behind the 16 gates of release 2.0, draw 0.1 to 0.2 µW each.

The tree has 842 clock buffers and inverters (12.88 mW). Of these, 636 drive
register, gate or SRAM clock pins directly (8.95 mW, 7.4 pins each). The plan
counted 730 buffers with 549 leaves at 8.5 sinks each. That count kept only
the core tree's buffers and left out the ring clock's 21, the 79 below the
16 gates and the 10 SRAM delay buffers, and it divided the flip-flops alone
by the leaves.

The figures decided the work of release 2.1: clock gates on the groups that
hold through a load enable (run 44), with the tree built through them.
