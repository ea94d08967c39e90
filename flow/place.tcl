set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/macros.tcl
set_thread_count $threads
set reports $results/reports
file mkdir $reports

# READ FLOORPLAN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/1_floorplan.odb
tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp -nocase -line {^.*not found.*$} $sdc_log missing]} {
  error "SDC names an object that does not exist: $missing"
}
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_effort $place_effort

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# FINAL PLACEMENT
tee -variable place_log [list global_placement -incremental -timing_driven -density $place_density \
  -random_seed $place_seed]
global_connect

# PLACEMENT CHECKS
check_srams
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 4]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# PORT BUFFERS AND DESIGN REPAIR
# Timing at this stage is judged after buffering, since the reset and the
# grant nets reach thousands of pins and are not buffered by synthesis.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -pre_placement
repair_timing -setup -skip_size_down
detailed_placement
global_connect

# TIMING
estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose}
set report [open $reports/2_place_check_setup.rpt w]
puts $report $setup_log
close $report
if {[regexp -line {^.*unconstrained.*$} $setup_log unconstrained]} {
  error "unconstrained endpoints: $unconstrained"
}
tee -file $reports/2_place_summary.rpt {report_worst_slack -max -digits 3}
tee -file $reports/2_place_summary.rpt -append {report_tns -max -digits 3}
tee -file $reports/2_place_summary.rpt -append {report_design_area}
tee -file $reports/2_place_paths.rpt {report_checks -path_delay max -group_path_count 20 \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 3}
tee -file $reports/2_place_endpoints.rpt {report_checks -path_delay max -group_path_count 200 \
  -endpoint_path_count 1 -format end -digits 3}
set overflow [lindex [regexp -all -inline -line {^.*[Oo]verflow.*$} $place_log] end]
set report [open $reports/2_place_overflow.rpt w]
puts $report $overflow
close $report

# SAVE
write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
