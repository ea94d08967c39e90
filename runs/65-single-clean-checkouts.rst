Run 65: clean checkouts, CI, and releases 2.2 and 3.1 rebuilt
=============================================================

Three fresh clones of ``02429c6``, each beside a copy of the lock, run with
only PATH, HOME (an empty folder), PDK_ROOT, FLOW_HOME and PYTHON_EXE set, on
the build machine beside the working build.

make signoff-single (THREADS 4)::

   SIGNOFF PASS gavdos_lin_170m: 30 passed; not applicable: frozen, rebuilt, levels, faults
   23 passed, 2 failed                (failed: power-breakdown power-breakdown-case)
   SIGNOFF PASS gavdos_lin_170m-revb: 31 passed; not applicable: rebuilt, levels, faults
   18 passed, 1 failed                (failed: revb-power-breakdown)
   make signoff-single: 5027 s, exit 2

The three failures had one cause: scripts/power_breakdown.py sorts every
instance into a unit by name and knew no ``u_resid``::

   power_breakdown: instance u_resid.addr_q[0]$_DFF_P_ (sg13g2_sdfrbpq_1) belongs to no unit

The wrapper now counts among the table wrappers (``5bf2268``; the mainline
has no such instance, so its tables do not change). The clone was moved to
that commit and the three steps run again in it: both breakdowns sum to the
runs' power within 0.0000 %, and both bad tables are refused. The moved
commit's settings differ in a comment, so the layouts were rebuilt there,
and every DEF through the filled one is byte-equal to the first build's and
to the working build's, which runs 64 and 66 signed off.

The rest of the groups, all passed:

.. list-table::
   :header-rows: 1

   * - step
     - base
     - revision B
   * - whole sign-off run, record check
     - 1,296 s, 18 of 18 figures equal
     - 2,676 s with the wait for the base's, 19 of 19
   * - mission-mode power, typical and fast
     - 49.64 and 60.19 mW
     - 49.68 and 60.23 mW
   * - current density, at the mission-mode power
     - worst 0.495 of the limit (Metal1 VSS pin of a NAND gate); the run
       against a quarter of every limit refused
     - worst 0.495
   * - clock figures with the fill
     - insertion 1.764 ns, skew 0.589 ns, SRAM advance 0.410 to 0.448 ns
     - the same tree
   * - gate activity
     - RTL, its bad case and the final netlist: 32 gates pass
     - 32 gates pass
   * - four-state reset, counter saturation, scan shift
     - passed; passed; 8 chains
     - scan shift passed
   * - floorplan check and its 11 bad cases, spare list and its case, pin
       plan and its 7 bad cases
     - passed, each bad case refused for its own reason
     - floorplan with wave_out in the span and its case, pins against the
       base with 2 cases, pin plan, 3.9 ns SDC check and its case
   * - proof of the final netlist against the RTL
     - equivalent (exit 0)
     - equivalent
   * - lockstep against release 3.1
     - seeds 2 to 7, 20 million cycles each, equal (731 s); both bad cases
       refused
     - same RTL
   * - mission window check and its case
     -
     - both configurations match the run; to_ns moved by one period refused
   * - density configuration, drc only
     - drc OPEN on TM2.c alone (1,073 s)
     - drc OPEN on TM2.c alone
   * - hand-off views and their SDC check
     - passed, three bad SDC files refused
     - passed

Power beside release 3.1 (the compact derivative's run of run 58, own
breakdown with it as reference): 40.78 against 39.33 mW on the workload run.
The difference is +1.44 mW in repair buffers, +0.80 mW in the input port
buffers, which now stand at the pins and drive the long wires to the ring
node, interpolator and waveform stage 1, +0.29 mW in the lanes, and -0.46 mW
in the clock tree's buffers.

Releases 2.2 and 3.1 in a second clone: ``make layout revb
layout-hashes-check`` and the same with ``VARIANT=compact`` gave all eight
filled DEF and GDS files equal to runs/layouts_2_2_3_1.sha256, and the
synthesized netlist hashes to 94cdbe50..., that of run 58's clean builds.

CI: ``.ci/run`` in the third clone with an empty environment but PATH and
CI=true passed its 34 steps in 9 minutes 20 seconds, beside the sign-off
runs above; the derivative's nine steps took 4 minutes 7 seconds, of
which its function checks in sign-off took 127 s.
