Run 51: revision B on the derivative, and its first whole sign-off
==================================================================

Revision B on run 50's base moved wave_out into the 120 µm reserve and then
could not close the corr outputs at 3.9 ns. eco/revb.tcl stopped with two
misses after its repair (3 cells added, 4 resized, 3 moved)::

   corr_samples[27] (output)               3.014    3.117   -0.104 (VIOLATED)
   corr_samples[29] (output)               3.014    3.079   -0.065 (VIOLATED)
   corr_samples[33] (output)               3.014    3.069   -0.055 (VIOLATED)
   corr_samples[30] (output)               3.014    3.044   -0.030 (VIOLATED)

The worst path runs from g_lane[1].u_lane.y_r6[11], an x1 flop driving
0.113 pF to three loads (0.824 ns), through its x1 port buffer driving
0.138 pF of wire to the pin (0.922 ns). The output registers feed the LMS
pick as well, which sits west of the lanes, and in lanes of 156 µm the
placer had left them far from their north-edge pins. The base was placed and
repaired against 3.2 ns only, which those paths met.

Fix: the derivative's base is laid out against revision B's SDC
(constraints/revb/func.sdc: the base's constraints with the corr output
delay at 3.9 ns, which also holds 3.2 ns), so that the base closes both, as
the plan asks of the base layout. Sign-off of the base still reads
constraints/func.sdc. Revision B on that base then touched 4 cells (1 added,
3 resized) and met 3.9 ns.

The whole sign-off run of that base ended in SIGNOFF FAIL on three checks:

- structure: "1 nets with drivers that can fight not listed under [[allow]]
  what = "drivers": scan_out[0]". Synthesis ties every scan_out and the
  SRAMs' BIST inputs to one constant net named after scan_out[0]. After
  placement gave each scan_out its own buffered net, the tie net kept that
  name in this layout, and the netlist reader took the tie for a second
  driver of the port. Placement now renames a net that carries a port's name
  without reaching the port (constant_scan_out_0_ here); the mainline has no
  such net, and its DEFs are unchanged.
- slack: setup -0.042 ns, sens_valid to u_interp.sens_code[1], 1 of 9,849
  endpoints. Hold repair had put a dlygate4sd3 (0.65 ns) at that register's
  D pin, whose capture clock arrives 0.22 ns after the clock's mean arrival
  at the fast corner, and the same cell sits on the input's setup path
  across the table column (2.9 ns input delay). The hold ECO stage now
  repairs setup on the extracted routes as well, new and resized cells only,
  with hold repaired once more after it (eco_setup_repair, set for the
  derivative). The flow's final setup slack went from -0.075 to +0.069 ns,
  fast-corner hold from +0.063 to +0.100 ns, and revision B then touches no
  cell at all.
- record: no row of gavdos_lin_170c yet (run 52 records it).

Everything else passed on that run: power 39.33 mW, static drop 0.13 % on
VDD, DRC 0, LVS matched, the die at 2.1401e+06 µm², gates, mutants and
coverage as for the mainline.
