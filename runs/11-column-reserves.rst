Run 11: routing reserves in the SRAM column
===========================================

Run 10 stopped at global routing with 2,750 tracks of overflow. Every
overflowing edge lay within the Metal2 and Metal3 reserves of the layer
adjustments (0.65 and 0.50), which the pin channels and the core margin need
far less than the standard-cell rows. We lowered the two reserves inside the
SRAM column only and kept the standard values on the rest of the die.

Column box
----------

The route stage finds the box from the placed tables. It runs from the west
die edge, so that it takes in the 10 µm core margin, to the east edge of the
free strip (table edge, 5 µm halo and 60 µm strip), and from the bottom of the
lowest pin channel to the top of coef0. The result is 0 to 864.0 µm by 79.2 to
1,267.2 µm.

A region adjustment can only take capacity away. The column values are
therefore set as layer adjustments for the whole die, and three region
adjustments (east of the box, below it and above it) cut the rest back to the
standard reserves. For Metal3 at 0.2 in the column the cut outside is
1 - 0.5 / 0.8 = 0.375.

Two effects of the router decided the final form:

- A gcell that straddles the box edge got too little capacity and formed a
  wall of overflow along the edge. The edges are now put on gcell lines
  (15 Metal2 pitches, 7.2 µm), and the stage stops if the east edge is not
  on one.
- The cut-back regions behave more strictly than the same reserve given as a
  layer adjustment. Cutting the whole die back by regions, with no column
  change at all, raised the overflow from 2,750 to 3,328 tracks. The first
  gcell column east of the box still carries most of what is left.

Trials
------

All trials ran on the tree database of run 10. Setup slack is at the slow
corner with global-route parasitics, before any repair.

.. list-table::
   :header-rows: 1

   * - change
     - overflow (tracks)
     - slow setup WNS (ns)
   * - run 10, standard reserves everywhere
     - 2,750
     - -0.834
   * - whole die cut back by regions, no column change
     - 3,328
     - -1.317
   * - box to 14.4 µm past the halo, Metal2 0.3, Metal3 0.2
     - 1,919
     - -1.153
   * - box over the free strip
     - 1,336
     - -1.211
   * - as before, Metal2 0.0
     - 843
     - -0.947
   * - as before, box edges on gcell lines
     - 194
     - -0.842
   * - for comparison, Metal2 0.3 and Metal3 0.2 on the whole die
     - 22
     - -0.734

With the box only to 14.4 µm past the halo, the horizontal overflow in the
channels fell from 886 to 40 tracks, but the free strip rose from 320 to 841.
The box was therefore extended over the strip. Metal2 at 0.0 in the box gave
the margin the vertical tracks that the write data nets use between channels.
We kept the standard reserves outside the column, although lowering them on
the whole die gives the least overflow, because nothing yet shows that the
standard-cell rows can do without them.

Result
------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          282139         23804            8.44%             0 /  0 /  0
   Metal3          372040        108144           29.07%             3 /  0 / 94
   Metal4          573235        156726           27.34%             0 /  2 / 67
   Metal5          633534        181699           28.68%             1 /  0 / 33
   Total          1860948        470373           25.28%             4 /  2 / 194

The 194 tracks lie on 166 edges, at most 4 on one edge, and the router
reported free tracks on every one of them. The stage now goes on to repair
and detailed routing when the overflow stays below ``route_overflow_limit``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - global route overflow (tracks)
     - 2,750
     - 194
   * - slow setup WNS / TNS at global route, before repair (ns)
     - -0.834 / -3.74
     - -0.842 / -8.51
   * - slow setup WNS / TNS after repair (ns)
     - not run
     - +0.484 / 0
   * - fast hold WNS after repair (ns)
     - not run
     - +0.078
   * - recovery / removal after each repair (ns)
     - not run
     - +0.259 / +3.089
   * - hold cells added at global route
     - not run
     - 26

The worst endpoints before repair were again ``u_ring_core.xrsp_data``
(-0.659 ns at the start of setup repair), and setup repair closed them by
sizing alone (401 cells).

Detailed route
--------------

The router reached 6 violations in its own iterations, but its final check
left 749 markers, all of them Metal5 spacing between VDD and VSS shapes:

::

   [INFO DRT-0199]   Number of violations = 2809.
   [INFO DRT-0199]   Number of violations = 353.
   [INFO DRT-0199]   Number of violations = 282.
   [INFO DRT-0199]   Number of violations = 131.
   [INFO DRT-0199]   Number of violations = 94.
   ...
   [INFO DRT-0199]   Number of violations = 749.

The markers sit at every crossing of a Metal5 strap with a TopMetal1 strap
(14 on each TopMetal1 strap over the column, 35 east of it), and the same 749
are found in the tree database before any signal routing. The via stack from
a Metal1 rail to TopMetal1 leaves a Metal5 pad 0.11 µm from the edge of the
neighbouring Metal5 strap, where 0.21 µm is needed. Run 12 moves the straps.
