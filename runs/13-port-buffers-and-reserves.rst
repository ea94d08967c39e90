Run 13: scan_out port buffers and route reserves
================================================

A first sign-off timing run on run 12 failed two items that routing does not
cause. The eight scan_out ports were driven straight by their scan_en gates,
because port buffering skips outputs that case analysis holds constant. In
shift, rst_n carried the 10 ns port delay into the ring node's copy of the
core reset, against the 7.142 ns bound of the crossing (-5.61 ns).

Fixes:

- A buffer on each scan_out port. Put in during scan stitching, the sixteen
  new cells moved the whole placement (WNS -0.699 ns instead of +0.224 ns)
  and raised the column's overflow to 752 tracks. Put in after the final
  placement, before design repair, they leave placement as it was.
- The shift constraints hold rst_n and ring_rst_n at 1, as the tester does,
  because test mode routes each pin straight to its domain's reset.
- Even with placement unchanged, the rebuilt tree and repair left 752 tracks
  over at the edge of the SRAM column against a limit of 500. The Metal2 and
  Metal3 reserves outside the column went from 0.65 and 0.50 to 0.30. They
  served to speed up the detailed router, which takes seconds on this block.

.. list-table::
   :header-rows: 1

   * - run
     - overflow at global route (tracks)
     - slow setup (ns)
     - fast hold (ns)
     - router violations
   * - 12
     - 465
     - +0.692
     - +0.020
     - 0
   * - port buffers in stitching
     - 1,790
     - not routed
     - not routed
     - not run
   * - port buffers after placement
     - 752
     - not routed
     - not routed
     - not run
   * - 13, reserves 0.30
     - 518 after repair
     - +0.802
     - +0.030
     - 0

Slacks are from the flow's own extraction at both corners. The whole sign-off
run on this layout is recorded in runs/14.
