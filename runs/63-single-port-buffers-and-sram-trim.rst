Run 63: port buffers at the pins and the SRAM clock trim
========================================================

The west-edge ports enter beside the LMS strip, but run 62's placement had
put their buffers near their loads: the ring node in the south-west corner,
the interpolator, waveform stage 1. The wire from a pin to its first cell,
longest per port group (own count from the final DEF):

.. list-table::
   :header-rows: 1

   * - ports
     - run 62
     - run 63
   * - ring_in_*, ring_out_*
     - 1,717 µm
     - 21 µm
   * - sens_*
     - 917 µm
     - 21 µm
   * - wave_in
     - 991 µm
     - 25 µm
   * - ref_* (taken at the port already)
     - 87 µm
     - 20 µm

Fix, in flow/place.tcl under the setting pin_buffer_ports: after port
buffering each listed port's buffer is moved to its pin, joins the group of
the region there, and its pin net is kept from repair. Setup repair had
otherwise replaced a ring input's buffer by one 800 µm away. Once legal the
buffers are fixed, because the tree stage's setup repair moved the sensor and
wave_in buffers up to 470 µm towards their loads.

The new placement changed the clock tree, and the own clock figures failed
again (skew 0.708 ns, table 2's advance 0.354 ns). The tree builder had
placed buffers in one channel to drive sinks of another channel, and the
router took their wires round the tables::

   clknet_2_1__f_clk                        routed   2347.6 hpwl    395.0 pins 3
   clknet_3_1__f_clk                        routed   1051.6 hpwl    278.4 pins 4

From the tree's placement estimate to the filled layout, the upper
channel's registers came 0.34 ns later, the LMS strip's 0.26 ns, the sinks
east of the column 0.14 ns and the SRAM clock pins 0.09 ns. The tree stage
sets each SRAM clock pin within a window of about 50 ps on that estimate,
which the routes then move by more than the window. Trials on the same
placement, each judged by the own clock figures:

.. list-table::
   :header-rows: 1

   * - trial
     - skew
     - least SRAM advance
     - kept
   * - buffers that drive across the column moved to the channel mouths (18)
     - 0.681 ns
     - 0.329 ns
     - no, the detours stayed
   * - SRAM advance set on a global route instead of the placement estimate
     - 0.567 ns
     - 0.335 ns
     - no, the global route overstated the latest register by 0.15 ns
   * - tree builder's skew bound 0.30 ns
     - 0.746 ns
     - 0.369 ns
     - no
   * - SRAM clock trim in the hold ECO
     - 0.589 ns
     - 0.410 ns
     - yes

The trim is a scripted step of the hold ECO on the routed database
(setting sram_clock_trim): on the extracted routes, each SRAM clock pin that
misses its window (the least advance plus 0.03 ns, and the skew target below
the latest register less 0.03 ns, both for the fill and the repairs that
follow) has its delay buffer resized or taken out, whichever leaves the most
room, and the nets it touches are routed again with the ECO's own cells::

   g_table[1].u_coef.u_sram/A_CLK  advance 0.481 ns, clock pin at 1.240 ns, room +0.002 ns, delay none (was sg13g2_buf_1)
   g_table[2].u_coef.u_sram/A_CLK  advance 0.440 ns, clock pin at 1.194 ns, room -0.043 ns, delay sg13g2_buf_4 (was sg13g2_buf_4)

Table 2's pin stays 0.043 ns outside its window on the trim's own figures,
since no size moves it and a further buffer would cost it the least
advance; it passes the clock figures with 0.011 ns of skew to spare.

Two floorplan trials were undone. A west corridor extended up to the strip's
floor, to keep cells out of the corner west of the residual channel, left the
global route 591 tracks over capacity along the strip's east edge. Keeping
the multiplexers that pick one lane's terms out of the LMS region then brought
it to 357 tracks and the flow's setup to +0.177 ns, but that placement's tree
had the same detours (skew 0.701 ns, advance 0.309 ns even after the trim).
The corner west of the residual channel is open ground beside the table and
holds no write bus, so the floorplan check no longer counts it as part of the
channel.

Final layout of this run::

   Total          1463710        434415           29.68%             7 /  7 / 208      (after repair)
   slow setup WNS   0.054    slow hold WNS   0.347    fast hold WNS   0.105             (flow)
   clk  4343 sinks  insertion 1.764 ns  skew 0.589 ns                                  (with fill)
   SRAM advance 0.410, 0.448, 0.422, 0.411 and 0.431 ns                                PASS

Revision B on this base touched no cell. The mainline's and the compact
derivative's settings leave both new steps off, and their layouts were
rebuilt and compared with the layout identity check (run 64).
