Run 56: make signoff and make signoff-compact with the fill, from clean checkouts
================================================================================

Both products were built and signed off from clean clones of commit
``80e22d2``, side by side, each with only PATH, an empty HOME, PDK_ROOT,
FLOW_HOME and PYTHON_EXE set and THREADS of 4, and the lock beside the
clone. ``.ci/run`` ran on a third clean clone of the same commit beside them.

Layouts
-------

Every DEF through routing and the final stage before the fill is byte-equal
to the releases' (2ac937f3... and df8044cb... for the mainline as in run 46,
012b60d5... and f394bbf2... for the derivative as in run 52). The filled
DEFs (ab236aaa..., eb2abb6c..., 1d18b0be..., 5259c808...) equal those of
the working build, so the fill stage repeats exactly.

.. image:: ../doc/images/compact_fill_metal3.png
   :width: 400
   :alt: Metal3 wires in grey and Metal3 fill in green, 120 by 80 um between the derivative's interpolator and its lanes

The derivative's Metal3 and its fill between the interpolator and the lanes
(``make VARIANT=compact picture-fill``): squares of 5, 2 and 1 µm fill the
gaps between the wires, and the wires of the paths within 0.25 ns of failing
keep them 1.5 µm away.

Sign-off
--------

All four whole runs end in SIGNOFF OPEN, every check passed but drc, and
drc fails only on the global TopMetal2 density, which tb/pending lists::

   OPEN  drc          3 of 4 items passed, 1708 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
           at (922.08, 580.23) in gavdos_lin [open: TopMetal2 belongs to the chip ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN gavdos_lin_170c (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

The drc check runs the main and extra rules and the density deck. The
other densities of the density deck's log:

.. list-table::
   :header-rows: 1

   * - layer
     - mainline base
     - mainline revision B
     - derivative base
     - derivative revision B
     - kit's global limits
   * - Activ
     - 37.97 %
     - 37.97 %
     - 37.82 %
     - 37.82 %
     - 35 to 55 %
   * - GatPoly
     - 25.26 %
     - 25.26 %
     - 22.87 %
     - 22.87 %
     - at least 15 %
   * - Metal1
     - 39.79 %
     - 39.79 %
     - 39.03 %
     - 39.03 %
     - 35 to 60 %
   * - Metal2
     - 45.41 %
     - 45.09 %
     - 38.86 %
     - 38.86 %
     - 35 to 60 %
   * - Metal3
     - 41.76 %
     - 41.49 %
     - 37.15 %
     - 37.16 %
     - 35 to 60 %
   * - Metal4
     - 45.76 %
     - 44.60 %
     - 41.27 %
     - 41.21 %
     - 35 to 60 %
   * - Metal5
     - 46.01 %
     - 45.67 %
     - 42.12 %
     - 42.11 %
     - 35 to 60 %
   * - TopMetal1
     - 35.28 %
     - 35.28 %
     - 34.96 %
     - 34.96 %
     - 25 to 70 %
   * - TopMetal2
     - 0.00 %
     - 0.00 %
     - 0.00 %
     - 0.00 %
     - 25 to 70 %

Every 800 µm window of Metal1 to Metal5 passes its 25 to 75 %. Sign-off's
figures are those of runs 46 and 52, because its extraction leaves the fill
out: setup +0.198, +0.100, +0.195 and +0.195 ns, hold +0.070, +0.119,
+0.121 and +0.121 ns, power 40.43, 40.46, 39.33 and 39.38 mW, static drop
0.15 % and 0.17 % at most. The record check passed 18 of 18 and 19 of 19
against runs/signoff.csv.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - figure
     - mainline base
     - mainline revision B
     - derivative base
     - derivative revision B
   * - mission-mode power, typical (fast)
     - 48.36 (58.98) mW
     - 48.39 (59.01) mW
     - 47.33 (57.73) mW
     - 47.38 (57.78) mW
   * - current density, worst fraction of the limit
     - 0.421 (VSS Metal1 pin), rails 0.311
     - 0.447, rails 0.306
     - 0.411 (VSS Metal1 pin), rails 0.310
     - 0.411, rails 0.326
   * - clock insertion, skew, with the fill
     - 1.488, 0.541 ns
     - 1.488, 0.541 ns
     - 1.734, 0.506 ns
     - 1.734, 0.506 ns
   * - SRAM advance with the fill
     - 0.410 to 0.467 ns
     - 0.410 to 0.467 ns
     - 0.378 to 0.401 ns
     - 0.378 to 0.401 ns

The current density check scaled the run's currents by 1.196 (mainline) and
1.203 (derivative), the mission-mode power over the workload run's, and its
bad case at a quarter of every limit was refused::

   limits_scaled: rejected (VDD Metal1 pins: 28 segments over the limit, the worst at 1.371 of it
   (0.0891 mA on 0.260 um, limit 0.065 mA))

The derivative's SRAM clock pins lead their read registers by 0.378 to
0.401 ns with the fill, 10 ps over the least of 0.368 ns, against 5 ps
without it: the fill slows the read registers' leaves a little more than
the SRAMs' branches. The tree was left as it is.

Every own step passed: the mainline's base group 20 of 20 and revision B
group 17 of 17 besides their whole runs, the derivative's 17 and 17. The
mission window check found both configurations of each product equal to a
fresh build of sign-off's workload run, and refused its bad case::

   signoff/gavdos_lin_170c_mission.toml: window matches the run
   signoff/gavdos_lin_170c_revb_mission.toml: window matches the run
   to_ns_moved: rejected

The spare cell lists of both products matched their layouts (1,516 and
1,072 cells), and the lists with one cell moved were refused. The hand-off
views were written from the filled databases; the LEF written from the
mainline base's filled database equals, byte for byte, the one written from
its database without fill (a separate write of both in the work folder).

``.ci/run`` on a clean clone of 80e22d2 with an empty environment passed 25
of 25 steps in 384 s, beside the two layout builds; the new step, the
current density check's small bad case, took 1 s::

   narrow_strap: rejected (VDD Metal5 wires: 1 segment over the limit, the worst at 1.200 of it
   (1.2000 mA on 0.500 um, limit 1.000 mA), on Metal5 STRIPE ( 2000 20000 ) ( 58000 20000 ))

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - mainline
     - derivative
   * - whole
     - 94.1 min
     - 86.9 min
   * - base's whole sign-off run (drc ended at)
     - 33 min (1,958 s)
     - 29 min (1,708 s)
   * - revision B's whole run, after the base's
     - 39 min (2,335 s)
     - 36 min
   * - mission-mode power, typical and fast
     - 20 min (base), 9 min (revision B)
     - 21 min (base), 9 min (revision B)
   * - mission window check
     - 7 min
     - 8 min
   * - current density check
     - 75 s
     - 46 s

The two products' runs went side by side, so two whole runs and the
mission-mode runs shared the machine at a time, with a load of up to 69
while a release run of the working tree ran beside them; those two release
runs were stopped to free memory and made again in run 57. The density deck
runs on one thread for about 14 minutes, beside the main and extra rules, so
the fill cost the whole run little: the mainline base's drc check ended
1,958 s into the run, against 1,777 s in run 46 without fill.
