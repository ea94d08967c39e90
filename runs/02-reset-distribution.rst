Runs 02 to 04: reset distribution
=================================

After run 02 the worst paths were recovery checks on the lanes' reset pins and
the multipliers of lane 3. Timing repair after placement then made recovery
worse (run 03, -2.10 ns), because it does not weigh recovery checks and sized
down the reset buffers that design repair had placed. The path report showed
a single reset net from the synchronizer to about 4,500 reset pins, built as
a chain of 23 buffers across the die:

::

   u_core_reset.stage2 -> ... 23 buffers ... -> g_lane[2].u_lane.b2_last/RESET_B
   8.679 arrival, 6.547 required, -2.132 slack (VIOLATED)

Fixes, in order:

- Synthesis buffers are removed before placement, so that repair buffers by
  location. No change on its own (-2.33 ns).
- One registered reset copy per region (four lanes, interpolator, tables,
  LMS, ring core and input registers). The lane nets still wandered (a path
  of 261 µm distance ran 4.5 mm through 13 buffers), run 03.
- Timing repair no longer sizes cells down (run 04 before the lane change,
  -1.144 ns, 20 endpoints).
- The lane registers reset synchronously, so their reset is timed as data and
  repaired with the other nets. The active-set clock gate stays open in reset
  so that the identity set loads. Run 04: no reset path fails, and what
  remains is the lane multipliers.

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - run 02
     - -1.112
     - -22.60
     - 47
   * - timing repair as it comes
     - -2.099
     - -50.62
     - 71
   * - reset copies, repair without buffer removal (run 03)
     - -1.934
     - -63.22
     - 137
   * - repair without downsizing
     - -1.144
     - -6.59
     - 20
   * - synchronous lane resets (run 04)
     - -1.133
     - -12.04
     - 25

Not checked here: removal and hold, which need the clock tree.
