set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads
set reports $results/reports
file mkdir $reports

proc report_corners {path} {
  set report [open $path w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts $report [format "%-4s %-5s WNS %7.3f TNS %9.3f" $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
    }
  }
  close $report
  tee -file $path -append {report_check_types -recovery -removal -digits 3}
  tee -file $path -append {report_design_area}
}

# READ CLOCK TREE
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
read_db $results/3_cts.odb
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp -nocase -line {^.*not found.*$} $sdc_log missing]} {
  error "SDC names an object that does not exist: $missing"
}
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_trunk_layers

# GLOBAL ROUTE
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable global_log [list global_route -allow_congestion -congestion_report_file $reports/4_route_congestion.rpt \
  -verbose]
set report [open $reports/4_route_overflow.rpt w]
puts $report [join [regexp -all -inline -line {^.*(?:GRT-9012|GRT-9011|GRT-1285|GRT-0018|Total  ).*$} $global_log] \n]
close $report
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $global_log -> overflow]} {
  error "no congestion table in the global route log"
}

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_corners $reports/4_route_global.rpt
write_db $results/4_route_global.odb

# Detailed routing does not start on a global route that overflows.
if {$overflow > 0} {
  error "global route overflows by $overflow tracks, see $reports/4_route_congestion.rpt"
}

# REPAIR AT GLOBAL ROUTE
set block [ord::get_db_block]
set sram_clock_pins [get_pins -hierarchical */A_CLK]
global_route -start_incremental
repair_design
repair_timing -setup -skip_size_down
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins  ;# as in the tree stage
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -skip_size_down
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners $reports/4_route_repaired.rpt
set report [open $reports/4_route_repaired.rpt a]
puts $report "hold cells added $hold_cells"
close $report

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/4_route_antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/4_route_drc.rpt -verbose 1
set drc [open $reports/4_route_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $drc]]]
close $drc
set antennas [check_antennas -report_file $reports/4_route_antenna.rpt]
set report [open $reports/4_route_summary.rpt w]
puts $report "router violations $markers"
puts $report "antenna violations $antennas"
close $report

# SAVE
write_db $results/4_route.odb
write_def $results/4_route.def
