set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads
set reports $results/reports
file mkdir $reports

# READ FINAL LAYOUT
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
read_db $results/5_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $flow_dir/rc.tcl
set block [ord::get_db_block]

# METAL FILL
# flow/fill_rules.tcl writes the rules beside the results.
density_fill -rules $results/fill_rules.json
set fill_counts [dict create]
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer in $fill_chip_layers} {
    error "fill on $layer, which belongs to the chip"
  }
  dict incr fill_counts $layer
}

# SAVE
write_db $results/6_fill.odb
write_def $results/6_fill.def

# TIMING WITH THE FILL
# Extraction sees the fill shapes, so the summary below and 5_final_summary.rpt
# are the same timing with and without the fill.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_fill.spef
read_spef $results/6_fill.spef
set report [open $reports/6_fill_summary.rpt w]
dict for {layer count} $fill_counts {
  puts $report [format "fill %-9s %7d shapes" $layer $count]
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts $report [format "%-4s %-5s WNS %7.3f TNS %9.3f" $corner $check \
      [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
  }
}
close $report
