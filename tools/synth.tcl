lassign $argv out_dir kernel_terms threads
set rtl_files [lrange $argv 3 end]
set_thread_count $threads

# LIBRARIES
# The standard cells come first because the first library sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops are barred because the layout flow swaps them in and must find plain flops. The latch gate without
# test enable is barred so that every gate stays open in test mode.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_fill_*
  sg13g2_decap_*}

# DESIGN
read_rtl -top gavdos_lin -parameter KERNEL_TERMS=$kernel_terms {*}$rtl_files

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep every placed clock gate, also one whose enable turns out constant, so that test mode still opens it.
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *]

# SYNTHESIS
file delete -force $out_dir/stages
# Built for speed. The balanced build hands spare time back for area, and the
# lane multipliers then missed the clock by about 1 ns at placement.
synthesize -stages $out_dir/stages -goal speed
write_netlist $out_dir/gavdos_lin.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.txt
report_checks -path_delay max -group_path_count 10 > $out_dir/setup_paths.txt

# WORST SLACK BY CLOCK
set slack_file $out_dir/setup_slack.txt
file delete $slack_file
foreach {launch capture} {clk clk ring_clk ring_clk clk ring_clk ring_clk clk} {
  set report [open $slack_file a]
  puts $report "$launch to $capture"
  close $report
  report_checks -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] -format end >> $slack_file
}

# CELL COUNTS
# Buffers and ties are counted apart because placement and repair replace most of them.
set count [dict create cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0]
set area [dict create cells 0.0 buffers 0.0 ties 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  set kinds {cells}
  if {[get_property $cell is_buffer]} {
    lappend kinds buffers
  } elseif {[string match sg13g2_tie* $master]} {
    lappend kinds ties
  } elseif {[get_property $cell is_macro]} {
    lappend kinds macros
  } elseif {[string match sg13g2_*df* $master]} {
    lappend kinds flops
  } elseif {$master eq "sg13g2_slgcp_1"} {
    lappend kinds clock_gates
  }
  foreach kind $kinds {
    dict incr count $kind
    if {[dict exists $area $kind]} {
      dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    }
  }
}

set without [expr {[dict get $count cells] - [dict get $count buffers] - [dict get $count ties]}]
set area_without [expr {[dict get $area cells] - [dict get $area buffers] - [dict get $area ties]}]
set report [open $out_dir/cell_counts.txt w]
puts $report [format "%-36s %8s %14s" kind cells area_um2]
puts $report [format "%-36s %8d %14.1f" "all cells" [dict get $count cells] [dict get $area cells]]
puts $report [format "%-36s %8d %14.1f" "synthesis buffers" [dict get $count buffers] [dict get $area buffers]]
puts $report [format "%-36s %8d %14.1f" "tie cells" [dict get $count ties] [dict get $area ties]]
puts $report [format "%-36s %8d %14.1f" "cells without buffers and ties" $without $area_without]
puts $report [format "%-36s %8d %14.1f" "of which SRAM macros" [dict get $count macros] [dict get $area macros]]
puts $report [format "%-36s %8d" "of which flip-flops" [dict get $count flops]]
puts $report [format "%-36s %8d" "of which clock gates" [dict get $count clock_gates]]
puts $report "kernel_terms $kernel_terms"
close $report
