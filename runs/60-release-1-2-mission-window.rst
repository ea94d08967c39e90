Run 60: release 1.2 in the mission window
=========================================

Release 1.2's base with its metal revision M1, the 140 MHz block that the
170 MHz grade replaces, was measured by sign-off's power check on the same
part of the workload run as the grade's mission-mode configurations: from
the interpolator enable's rise after the table load to the end of the
sustained stream.

How
---

The checkout is a clone of commit ``c582ee7`` on this machine, whose base
layout had been built there earlier by that commit's own ``make`` and was
not rebuilt (its ``make layout`` found nothing to do; 5_final.def
454bf822...). Release 1.2's own ``make m1 m1-reference m1-src`` built M1 on
it (5_final.def 6ac46551..., 0 router and antenna violations, 85 spare cells
used, 510 nets routed again), as ``make release-1-2-layout`` does. The
configuration ``signoff/release_1_2/gavdos_lin_m1_mission.toml`` includes
that commit's ``signoff/gavdos_lin_m1.toml`` and sets the window and the
typical corner; ``make release-1-2-mission-power`` copies it into the
checkout and runs ``signoff run ... --only power`` with its own --out. M1's
design file gives clk at 7.142 ns. Its bench and model, the patched copy
that ``make m1-src`` writes, are byte-equal to the locked
tb/gavdos_lin_tb.sv and tb/gavdos_lin_model.sv, so the workload test is the
one that the grade's windows were taken on.

The window's times were read as the grade's were: the probe
(tb/mission_window_probe.sv) beside the bench in sign-off's own activity
build of the layout, run with sign-off's seed and ``+test=workload
+period_ns=7.142``. First on the activity run of a power run of
``gavdos_lin_m1.toml`` alone, then again on the mission configuration's own
run (``make release-1-2-mission-window-check``)::

   build/mission/window/release_1_2: probe built and run in 1087 s
   probe run equal to sign-off's (8 lines), workload ends at 735427.024 ns
   from_ns = 692578.595
   to_ns = 731020.410
   signoff/release_1_2/gavdos_lin_m1_mission.toml: window matches the run
   build/mission/cases/release_1_2_to_ns_moved.toml: to_ns is 731027.552, the run gives 731020.410
   release_1_2_to_ns_moved: rejected

The probe took 1,087 s because it was built beside run 58's builds.

Figures
-------

``make release-1-2-mission-power`` (696 s), typical corner::

   gavdos_lin-m1 (.../build/mission/gavdos_lin_m1_mission/report.json): PARTIAL
     window 692578.595 to 731020.41 ns of the workload run
     power_mw                 54.1190
     clock_power_mw           9.9162
     sequential_power_mw      29.4150
     combinational_power_mw   14.5465
     macro_power_mw           0.2412
     workload_ns              38441.8150
     workload_energy_nj       2080.4310
     sample_rate_msps         560.1
     energy_per_sample_pj     96.63
     total: 54.12 mW on the run test=workload, mode func, corner typ_1p20V_25C

The power check on the whole workload run of the same layout
(``gavdos_lin_m1.toml``, ``--only power``, 342 s) gave 48.682 mW; run 25
gave 48.6 mW for the base before M1.

.. list-table::
   :header-rows: 1

   * - level
     - clk
     - window
     - mission window, typical
     - energy per corrected sample
   * - release 1.2, base with M1
     - 7.142 ns, 560 MS/s
     - 692,579 to 731,020 ns (38.4 µs)
     - 54.1 mW
     - 96.6 pJ
   * - ``gavdos_lin_170`` (release 2.2, run 58)
     - 5.882 ns, 680 MS/s
     - 673,575 to 707,159 ns (33.6 µs)
     - 48.4 mW
     - 71.1 pJ
   * - ``gavdos_lin_170c`` (release 3.1, run 58)
     - 5.882 ns, 680 MS/s
     - same
     - 47.3 mW
     - 69.6 pJ

The energy per corrected sample is the power times clk's period over the
four samples of each cycle. In the mission window the 170 MHz grade draws
less than release 1.2, in power and per sample. The windows differ in length
because the ring clock stays at 20 ns while clk changes. Release 1.2's fast
corner was not run.
