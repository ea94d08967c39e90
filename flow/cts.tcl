set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads
set reports $results/reports
file mkdir $reports

proc read_constraints {} {
  global sdc_file
  tee -variable sdc_log [list read_sdc $sdc_file]
  if {[regexp -nocase -line {^.*not found.*$} $sdc_log missing]} {
    error "SDC names an object that does not exist: $missing"
  }
}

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

# READ PLACEMENT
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
read_db $results/2_place.odb
read_constraints
source $rc_file
set_dont_use $dont_use
set_opt_config -keep_logic 1
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_trunk_layers

# REGIONS
# The legalizer keeps every cell that is not a member out of the unit regions,
# clock buffers included. With the regions in place the tree drove the lanes
# from buffers west of the LMS strip (2.4 ns of skew), so they are dropped once
# placement is done.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CLOCK TREE
set_wire_rc -clock -layers {Metal5 Metal4}
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_tree_skew -apply_ndr none \
  -max_sink_slew $clock_sink_slew
tee -file $reports/3_cts_tree.rpt {report_cts}

# TRUNK RULE
create_ndr -name clock_trunk -width $trunk_rule_width -spacing $trunk_rule_spacing
set trunk_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    if {![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
  } elseif {[$net getName] ni {clk ring_clk}} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] && [lsearch -not -glob $loads clkbuf_*] < 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}
puts "Clock trunk rule on [llength $trunk_nets] nets"

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
tee -file $reports/3_cts_latency.rpt {report_clock_latency -digits 3}
report_corners $reports/3_cts_before_repair.rpt

# SETUP REPAIR
repair_design
repair_timing -setup -skip_size_down
report_check_types -recovery -removal -digits 3

# HOLD REPAIR
# The SRAM inputs get a larger hold margin than the registers. It is applied as
# hold uncertainty on their clock pins for the repair alone and taken off again
# before the reports. A pin value replaces the clock's 0.05 ns, which is
# therefore added back.
set sram_clock_pins [get_pins -hierarchical */A_CLK]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -skip_size_down
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
unset_clock_uncertainty -hold $sram_clock_pins
report_check_types -recovery -removal -digits 3

# SRAM CLOCK ADVANCE
# The SRAM read path needs the macro clocked ahead of its read registers, by
# more than the tree builder gives, while the skew over every register and
# SRAM clock pin stays within its target. Each SRAM clock pin is moved up to
# the net of the buffer above its leaf buffer, and gets a delay buffer, or
# two, where that leaves it too far ahead of its read registers or of the
# latest register. A leaf buffer left without loads is removed. It runs after the
# repairs, whose buffers move the registers' arrivals by up to 0.2 ns.
source $flow_dir/sram_clock.tcl

proc net_loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The net that feeds a tree buffer's net, or NULL above a gate or the root.
proc net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    return NULL
  }
  set inputs [lmap input [[$driver getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [[lindex $inputs 0] getNet]
}

source $rc_file
set leaf_cells {}
foreach pin [get_pins -hierarchical */A_CLK] {
  set leaf [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set leaf_cell [get_cells -of_objects $leaf]
  set leaf_input [lindex [get_pins -of_objects $leaf_cell -filter "direction == input"] 0]
  set parent_net [$block findNet [get_full_name [get_nets -of_objects $leaf_input]]]
  set iterm [$block findITerm [get_full_name $pin]]
  $iterm disconnect
  $iterm connect $parent_net
  lappend leaf_cells [get_full_name $leaf_cell]
}
foreach name [lsort -unique $leaf_cells] {
  set inst [$block findInst $name]
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$output_net ne "" && $output_net ne "NULL" && [llength [$output_net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
}

# A net keeps to the Liberty fanout limit, which binds the tree too. An SRAM
# clock pin on a net over the limit moves up once more, where that net has
# room, and its delay buffers below take the advance back.
foreach pin [get_pins -hierarchical */A_CLK] {
  set iterm [$block findITerm [get_full_name $pin]]
  set net [$iterm getNet]
  set above [net_above $net]
  if {[net_loads $net] > $clock_cluster_size && $above ne "NULL" && [net_loads $above] < $clock_cluster_size} {
    $iterm disconnect
    $iterm connect $above
    puts "SRAM clock [get_full_name $pin]: moved up once more, its net had [expr {[net_loads $net] + 1}] loads"
  }
}
estimate_parasitics -placement

# A pin that this leaves short of the least advance, with a margin for the
# repairs and routes that follow, moves up one more level, through a clock
# buffer only, or two where the net one level up is full.
set raised 0
dict for {name figures} [sram_advances] {
  if {[lindex $figures 0] >= $clock_sram_advance + $sram_advance_margin} {
    continue
  }
  set iterm [$block findITerm $name]
  set above [net_above [$iterm getNet]]
  if {$above ne "NULL" && [net_loads $above] >= $clock_cluster_size} {
    set above [net_above $above]
  }
  if {$above eq "NULL" || [net_loads $above] >= $clock_cluster_size} {
    continue
  }
  $iterm disconnect
  $iterm connect $above
  puts [format "SRAM clock %s: advance %.3f ns, raised one more level" $name [lindex $figures 0]]
  incr raised
}
if {$raised} {
  estimate_parasitics -placement
}

# Each delay buffer of a pass takes the size, or is taken out again, that
# leaves its pin the most room inside the three bounds: the least advance with
# its margin, the most advance, and the skew bound.
proc size_sram_delays {buffers earliest_allowed} {
  global block sram_clock_buffer_sizes clock_sram_advance sram_advance_margin sram_advance_max
  set least [expr {$clock_sram_advance + $sram_advance_margin}]
  set best [dict create]
  dict for {pin entry} $buffers {
    lassign $entry buffer advance arrival
    dict set best $pin [list none [expr {min($advance - $least, $sram_advance_max - $advance, $arrival - $earliest_allowed)}]]
  }
  foreach size $sram_clock_buffer_sizes {
    dict for {pin entry} $buffers {
      set inst [$block findInst [lindex $entry 0]]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $size]
      $inst setDoNotTouch 1
    }
    estimate_parasitics -placement
    set figures [sram_advances]
    dict for {pin entry} $buffers {
      lassign [dict get $figures $pin] advance arrival
      set room [expr {min($advance - $least, $sram_advance_max - $advance, $arrival - $earliest_allowed)}]
      if {$room > [lindex [dict get $best $pin] 1]} {
        dict set best $pin [list $size $room]
      }
    }
  }
  dict for {pin entry} $buffers {
    lassign [dict get $best $pin] size room
    set inst [$block findInst [lindex $entry 0]]
    $inst setDoNotTouch 0
    if {$size eq "none"} {
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm X] getNet]
      set iterm [$block findITerm $pin]
      $iterm disconnect
      $iterm connect $input_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    } else {
      $inst swapMaster [[ord::get_db] findMaster $size]
      $inst setDoNotTouch 1
    }
    puts [format "SRAM clock %s: delay %s, %.3f ns inside the bounds" $pin $size $room]
  }
  detailed_placement
  estimate_parasitics -placement
}

# A pin that is still too early after one delay buffer gets a second.
for {set pass 1} {$pass <= $sram_delay_buffers} {incr pass} {
  set earliest_allowed [expr {[latest_register] - $sram_skew_bound}]
  set added 0
  set new_buffers [dict create]
  dict for {name figures} [sram_advances] {
    lassign $figures advance arrival
    if {$advance > $sram_advance_max || $arrival < $earliest_allowed} {
      set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $name -buffer_name sram_clock \
        -net_name sram_clock]
      set_dont_touch $buffer
      incr added
      dict set new_buffers $name [list [get_full_name $buffer] $advance $arrival]
    }
    puts [format "SRAM clock %s: advance %.3f ns at pass %d%s" $name $advance $pass \
      [expr {$advance > $sram_advance_max || $arrival < $earliest_allowed ? ", delay buffer added" : ""}]]
  }
  detailed_placement
  estimate_parasitics -placement
  if {$added && [llength $sram_clock_buffer_sizes]} {
    size_sram_delays $new_buffers $earliest_allowed
  }
  if {!$added} {
    break
  }
}
set report [open $reports/3_cts_sram_advance.rpt w]
dict for {name figures} [sram_advances] {
  puts $report [format "%-40s advance %.3f ns, clock pin at %.3f ns" $name {*}$figures]
}
puts $report [format "latest register %.3f ns" [latest_register]]
close $report
set_wire_rc -clock -layers {Metal5 Metal4}

# LEGALIZE
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_corners $reports/3_cts_summary.rpt
set report [open $reports/3_cts_summary.rpt a]
puts $report "hold cells added $hold_cells"
close $report
tee -file $reports/3_cts_latency.rpt -append {report_clock_latency -digits 3}
tee -file $reports/3_cts_paths.rpt {report_checks -path_delay min_max -group_path_count 10 \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 3}

# SAVE
write_db $results/3_cts.odb
write_def $results/3_cts.def
