set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads
set reports $results/reports
file mkdir $reports

# READ HOLD ECO
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $results/4_hold.odb
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp -nocase -line {^.*not found.*$} $sdc_log missing]} {
  error "SDC names an object that does not exist: $missing"
}
source $flow_dir/rc.tcl
set_dont_use $dont_use

# FILLERS
# Decaps go in after routing and hold repair, so that they take no room from
# either. The decap fill trial of run 24 found them clean in the DRC deck there.
source $flow_dir/fill.tcl
lassign [fill_rows] decaps fillers
global_connect
check_placement

# ROUTING CHECKS
detailed_route -check_only -output_drc $reports/5_final_drc.rpt -verbose 0
set drc [open $reports/5_final_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $drc]]]
close $drc
set antennas [check_antennas -report_file $reports/5_final_antenna.rpt]
set wiring [check_wiring]

# SAVE
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results/5_final.odb
write_def $results/5_final.def
write_verilog -remove_cells [concat $filler_masters $decap_masters] $results/5_final.v

# SIGN-OFF TIMING
# Timing reads the extraction back from its SPEF file, which is kept with the
# other results.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_final.spef
read_spef $results/5_final.spef
set report [open $reports/5_final_summary.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts $report [format "%-4s %-5s WNS %7.3f TNS %9.3f" $corner $check \
      [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
  }
}
puts $report "router violations $markers"
puts $report "antenna violations $antennas"
puts $report "wiring faults $wiring"
puts $report "filler cells $fillers"
puts $report "decap cells $decaps"
puts $report [format "decap capacitance %.1f pF at typical" [decap_capacitance]]
close $report
tee -file $reports/5_final_summary.rpt -append {report_check_types -recovery -removal -digits 3}
tee -file $reports/5_final_summary.rpt -append {report_design_area}
tee -file $reports/5_final_paths.rpt {report_checks -path_delay min_max -group_path_count 10 \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 3}
