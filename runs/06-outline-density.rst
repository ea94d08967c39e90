Runs 06 and 07: outline and placement density
=============================================

Run 05 used a core of 1,996 x 1,247 µm derived from the balanced netlist. With
the speed netlist the floorplan check read 50.2 % utilization after placement
and 55.1 % with the tree and repairs to come, against the planned 50 %. The
core was derived again from the placed cell area of 675,844 µm², 18 % growth
for the tree and repairs, and 574,679 µm² of SRAM at 50 %: 2,099.04 x
1,311.66 µm (347 rows of 4,373 sites), 1.600:1.

On the larger core the lane multipliers missed again (run 06, -0.421 ns, 21
endpoints in lanes 2 and 3). The lane regions hold about 29 % of their area
in cells, and at a target density of 0.60 the placer spread each multiplier,
so that a path of 288 µm between its registers ran 2 mm of wire. A target
density of 0.75 packs the multipliers (run 07).

::

   Core 2099.04 x 1311.66 um, aspect 1.600, utilization 45.2% now and 49.6% with the tree and repairs
   worst slack max 0.291
   tns max 0.000

.. list-table::
   :header-rows: 1

   * - run
     - core (µm)
     - density
     - WNS (ns)
     - TNS (ns)
     - overflow
   * - 05
     - 1,996 x 1,247
     - 0.60
     - +0.236
     - 0.000
     - 0.0966
   * - 06
     - 2,099 x 1,312
     - 0.60
     - -0.421
     - -3.31
     - 0.0966
   * - 07
     - 2,099 x 1,312
     - 0.75
     - +0.291
     - 0.000
     - 0.0966

Placement results move by several tenths of a nanosecond between nearby
settings (at the smaller core, 0.70 gave -1.25 ns and 0.75 gave -0.19 ns), so
run 07's margin is not large. Hold, the clock tree and routing were not run.
