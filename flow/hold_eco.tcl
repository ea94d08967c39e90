set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads
set reports $results/reports
file mkdir $reports

# READ ROUTE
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
read_db $results/4_route.odb
source $flow_dir/rc.tcl
set_dont_use $dont_use
set_opt_config -keep_logic 1

# HOLD AT THE FAST CORNER
# The port budgets are taken from the register nearest the clock's mean
# arrival, so the constraints are read once the routes are extracted, as
# sign-off reads them, and timing takes the extraction back from its SPEF
# file. Sign-off's fast corner also sees 12 % less wire capacitance than this
# extraction, so the repair keeps a margin.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/4_hold_input.spef
read_spef $results/4_hold_input.spef
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp -nocase -line {^.*not found.*$} $sdc_log missing]} {
  error "SDC names an object that does not exist: $missing"
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# SLEW AND CAPACITANCE
# A constant net of the reset ties left one pin 17 ps over its slew limit at
# sign-off's slow corner, whose wires carry 12 % more capacitance than this
# extraction, so the repair keeps a margin.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# HOLD
tee -file $reports/4_hold_before.rpt {report_checks -path_delay min -corner fast -group_path_count 5 -digits 3}
repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down

# SETUP
# Where a hold cell has slowed a path past its setup, as on an input that
# crosses the table column, the path is repaired on the same terms, and hold
# once more after it.
if {$eco_setup_repair} {
  tee -file $reports/4_hold_setup_before.rpt {report_checks -path_delay max -corner slow -group_path_count 5 -digits 3}
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down
}
set added {}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend added $inst
    incr resized
  }
}

# PLACE AND ROUTE THE NEW CELLS
# Only new and resized cells may move, and each net that reaches one is routed
# again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/4_hold_drc.rpt -verbose 0
set drc [open $reports/4_hold_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $drc]]]
close $drc
set report [open $reports/4_hold_summary.rpt w]
puts $report "cells added [expr {[llength $added] - $resized}], resized $resized"
puts $report "nets routed again [dict size $touched]"
puts $report "router violations $markers"
close $report

# SAVE
write_db $results/4_hold.odb
write_def $results/4_hold.def
