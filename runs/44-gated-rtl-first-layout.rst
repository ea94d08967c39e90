Run 44: first layouts of the gated RTL
======================================

The RTL of release 2.1 puts a clock gate, through the clock gate wrapper,
in front of each register group that holds its value through a load enable
(commit 405337c; the groups are in the specification, Clock gating). Each
gate's enable is its group's load condition, its test enable is scan_en.
Synthesis gave 40,721 cells with 54 gates (release 2.0: 40,866 with 16).

The first RTL failed four runs of the locked bench, before any layout. The
ring core's settings read 0 instead of their reset values, and the
interpolator's identity flag read 0. These groups have an asynchronous reset,
and their gates were closed in reset, so no clock edge came while the reset
was low. In the simulation a reset that is already low at time zero gives no
edge either, and the registers kept their random start. Every gated group
with a reset now has the reset in its enable, as the lanes' active set had,
so the reset value is also loaded at the clock edges in reset. All twelve
runs then passed.

The layout of 405337c ran through the whole flow in 8 minutes. Sign-off's
timing, clock, electrical and power checks on it::

   FAIL  slack  setup/func/slow_1p08V_125C: -0.13815 ns, sens_valid to u_interp.set_code[5]$_DFFE_PP0P_/D; 4 of 9847 endpoints miss
   PASS  power  power_mw=40.143

The path::

   2.9000    4.6199 ^ input external delay
   0.6047    5.3056 ^ input8035/X (sg13g2_dlygate4sd1_1)
   ...
   0.6589    6.7974 v hold12902/X (sg13g2_dlygate4sd3_1)
   ...
   1.5921    capture clock at u_interp.u_code_gate's registers, 0.13 ns before the mean arrival

The interpolator's code gate took ``accept`` (sens_valid and sens_ready)
into its enable, so an input port drove a gate enable. The enable must be
set up at the gate's clock pin, which lies a subtree earlier than the
registers, and with the port's minimum delay of 0 ns the hold repair turned
sens_valid's port buffer into a 0.60 ns delay cell and added a 0.66 ns one on
the set-code branch. In release 2.0 the same port was served by a
sg13g2_buf_8. The received code now stays on the open clock, and only the
set and active codes, whose loads decode registers, are gated (commit
ff367e8). No other gate takes an enable from a port.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 41)
     - 405337c
     - ff367e8
   * - setup, sign-off, slow corner
     - +0.160 ns
     - -0.138 ns (sens_valid)
     - -0.016 ns (run 45)
   * - hold, sign-off, fast corner
     - +0.115 ns
     - +0.110 ns
     - +0.113 ns
   * - power, workload run, typical corner
     - 61.501 mW
     - 40.143 mW
     - 40.551 mW
   * - clock power (sign-off's figure)
     - 12.919 mW
     - 7.430 mW
     - 7.539 mW
   * - sequential power
     - 35.518 mW
     - 18.606 mW
     - 18.811 mW

The power goal of 48.0 mW was met at the first layout, with all the planned
groups gated, the table read registers among them. ``make power-breakdown``
on both runs, beside release 2.0's (mW):

.. list-table::
   :header-rows: 1

   * - cell kind
     - release 2.0
     - 405337c
     - ff367e8
   * - flip-flops
     - 35.52
     - 18.61
     - 18.81
   * - clock gates
     - 0.04
     - 0.14
     - 0.14
   * - leaf clock buffers
     - 8.95
     - 4.88
     - 5.31
   * - other clock buffers and inverters
     - 3.92
     - 2.41
     - 2.09
   * - other buffers, inverters and delay cells
     - 5.27
     - 5.27
     - 5.37
   * - other logic
     - 7.61
     - 8.76
     - 8.75
   * - SRAM macros
     - 0.12
     - 0.02
     - 0.02
