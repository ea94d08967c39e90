Run 58: the sign-off of record and the density configurations, from clean checkouts
===================================================================================

The sign-off configurations of record leave the kit's density deck out, and
a density configuration of each level adds it (commit ``b6d9d43``). Both
products were built and signed off from clean clones of ``b6d9d43``, side by
side, each with only PATH, an empty HOME, PDK_ROOT, FLOW_HOME and
PYTHON_EXE set and THREADS of 4, and the lock beside the clone.

Layouts
-------

``scripts/layout_hashes.py check runs/layouts_2_2_3_1.sha256`` on both
clones (the check that ``make layout-hashes-check`` runs from commit
``8d4ec56`` on; run here by hand, since ``b6d9d43`` predates it)::

   build/pnr/6_fill.def: equal
   build/pnr/6_fill.gds: equal
   build/revb/6_fill.def: equal
   build/revb/6_fill.gds: equal
   4 files, all equal
   build/compact/pnr/6_fill.def: equal
   build/compact/pnr/6_fill.gds: equal
   build/compact/revb/6_fill.def: equal
   build/compact/revb/6_fill.gds: equal
   4 files, all equal

Every filled DEF is byte-equal to run 56's, and every filled GDS equal to
run 56's but for the dates in its headers, so the layouts are those of
releases 2.2 and 3.1 and keep their numbers.

Sign-off of record
------------------

All four whole runs end in SIGNOFF PASS; drc runs the kit's main and extra
rules on the filled GDS, lvs reads it, and routing traces the filled DEF::

   PASS  drc          3 of 3 items passed, 2180 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gavdos_lin_170: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gavdos_lin_170-revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gavdos_lin_170c: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gavdos_lin_170c-revb: 31 passed; not applicable: rebuilt, levels, faults

Revision B's whole runs did not end inside ``make signoff`` and ``make
signoff-compact``: while they ran, beside the bases' mission-mode power
runs and the release run of run 59 in the working build, the kernel's
out-of-memory killer ended both (anon-rss 7.1 and 7.5 GB). Each make then
ended with exit 2 and ``failed: revb-signoff-run revb-current-density
revb-power-breakdown`` in its revision B group, the two later steps failing
because they read the whole run's folder. Those three steps were run again
in the same clones, with the same environment (``make revb-signoff-run``,
started while the makes ran their last steps, took the sign-off lock after
each make's revision B density run; then ``make revb-current-density
revb-power-breakdown``): revision B's whole runs above come from there
(2,892 s for the derivative, 3,966 s for the mainline). Run 59's release
runs in the working build were the third whole run beside the two makes,
as in run 57, and the release run gets the higher out-of-memory score from
then on, so that it is the one ended first.

To see revision B's groups whole, each clone then ran its revision B group
again alone (``make signoff-revb``, ``make VARIANT=compact signoff-revb``,
side by side, with no other whole run on the machine): every step passed,
the whole run and the density run among them::

   SIGNOFF PASS gavdos_lin_170-revb: 31 passed; not applicable: rebuilt, levels, faults
   --- revb-signoff-run: 2166 s
   OPEN  drc          3 of 4 items passed, 1498 s    (gavdos_lin_170-revb-density)
   19 passed, 0 failed    (5,050 s)
   SIGNOFF PASS gavdos_lin_170c-revb: 31 passed; not applicable: rebuilt, levels, faults
   --- revb-signoff-run: 1884 s
   OPEN  drc          3 of 4 items passed, 1337 s    (gavdos_lin_170c-revb-density)
   19 passed, 0 failed    (4,542 s)

The figures equal those of runs/signoff.csv, which the record check holds
them to (18 of 18 and 19 of 19 items passed), so the file is unchanged:
setup +0.198 ns (mainline base), +0.100 ns (revision B, corr at 3.9 ns),
+0.195 ns (derivative); hold +0.070 ns and +0.121 ns; workload power 40.43,
40.46, 39.33 and 39.38 mW.

Density configurations
----------------------

Each ran ``--only drc`` with its own --out, as the last step of its group::

   signoff 1.6d: gavdos_lin_170c-density (block, ihp-sg13g2); logs in build/compact/signoff/gavdos_lin_170c_density
   OPEN  drc          3 of 4 items passed, 1760 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
           at (922.08, 580.23) in gavdos_lin [open: TopMetal2 belongs to the chip ...]
   SIGNOFF PARTIAL gavdos_lin_170c-density (not signed off): 0 passed; open: drc; not run: lock, ...

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict as printed
     - drc
   * - ``gavdos_lin_170-density``
     - SIGNOFF PARTIAL (not signed off): 0 passed; open: drc
     - OPEN, 3 of 4 items passed (2,165 s), TM2.c alone
   * - ``gavdos_lin_170-revb-density``
     - SIGNOFF PARTIAL (not signed off): 0 passed; open: drc
     - OPEN, 3 of 4 items passed (1,862 s), TM2.c alone
   * - ``gavdos_lin_170c-density``
     - SIGNOFF PARTIAL (not signed off): 0 passed; open: drc
     - OPEN, 3 of 4 items passed (1,760 s), TM2.c alone
   * - ``gavdos_lin_170c-revb-density``
     - SIGNOFF PARTIAL (not signed off): 0 passed; open: drc
     - OPEN, 3 of 4 items passed (1,687 s), TM2.c alone

PARTIAL is the verdict of any run with --only; drc is OPEN because its only
failing item, TM2.c, stands in tb/pending under the density configurations'
names. The density deck's log gives the same densities as run 56, for
example on the derivative's revision B::

   Activ      Density % = 37.82%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 22.87%  [Min = 15.00%]
   Metal1     Density % = 39.03%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 37.16%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 42.11%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 34.96%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Own steps and mission-mode power
--------------------------------

The mainline's base group passed 22 steps and the derivative's 19 (the
density run among them). Revision B's groups passed 16 steps each inside the
makes, and the three steps named above afterwards. Mission-mode power, typical
and fast corner, and the energy per corrected sample at 680 MS/s::

   gavdos_lin_170-mission    48.3609 mW, fast 58.9770 mW   71.1 pJ
   gavdos_lin_170-revb       48.3849 mW, fast 59.0072 mW   71.2 pJ
   gavdos_lin_170c-mission   47.3257 mW, fast 57.7262 mW   69.6 pJ
   gavdos_lin_170c-revb      47.3747 mW, fast 57.7785 mW   69.7 pJ

Both mission window checks matched and refused their moved-end cases. The
derivative's revision B current density after the rerun: worst segment at
0.4112 of its limit; the mainline's, 0.4474, on a 0.25 µm Metal1 supply pin of a buffer, as in run 56.

Times: ``make signoff`` 2 h 23 min in all, 8,467 s of it in the sign-off
groups (exit 2, as above); ``make signoff-compact`` 2 h 7 min, 7,529 s in
the groups (exit 2). Each group's whole run and its
density run took turns; the drc of a whole run took 1,764 to 2,180 s, and
of a density run 1,687 to 2,272 s.

CI
--

``.ci/run`` on a clean clone of ``b8301b5`` (the density configurations,
the layout identity check and release 1.2's mission targets), with an empty
environment, beside the mainline's revision B run: 25 passed, 0 failed,
288 s.

Again on clean clones of ``26dd8ca`` (25 passed, 0 failed, 346 s) and
``e822112`` (25 passed, 0 failed, 315 s), which add only documents and run
records.
