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

# Worst setup and hold slack at both corners, in ns, on a fresh extraction.
proc extracted_slacks {spef} {
  global rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
  set slacks {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      lappend slacks $corner $check [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    }
  }
  return $slacks
}

# Setup and hold slack of every endpoint (register and SRAM inputs, output
# ports), worst over both corners, in ns.
proc endpoint_slacks {} {
  set endpoints [concat [get_pins -hierarchical */D] [all_outputs] \
    [get_pins -of_objects [get_cells -hierarchical *u_sram] -filter "direction == input"]]
  set slacks [dict create]
  foreach pin $endpoints {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup ne "INF" || $hold ne "INF"} {
      dict set slacks [get_full_name $pin] [list $setup $hold]
    }
  }
  return $slacks
}

# TIMING WITHOUT THE FILL
# Sign-off's extraction leaves the fill out, so the router's extraction times
# the layout with and without it, and the difference goes beside sign-off's
# figures.
set unfilled [extracted_slacks $results/6_fill_unfilled.spef]
set unfilled_endpoints [endpoint_slacks]
file delete $results/6_fill_unfilled.spef

# Whether a rectangle on a layer overlaps a kept-out box of its own or a
# neighbouring bucket.
proc in_keepout {layer rect} {
  global keepouts bucket
  set x [expr {([$rect xMin] + [$rect xMax]) / 2 / $bucket}]
  set y [expr {([$rect yMin] + [$rect yMax]) / 2 / $bucket}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "$layer [expr {$x + $dx}] [expr {$y + $dy}]"
      if {![dict exists $keepouts $key]} {
        continue
      }
      foreach box [dict get $keepouts $key] {
        if {[$rect xMax] > [lindex $box 0] && [$rect xMin] < [lindex $box 2] &&
            [$rect yMax] > [lindex $box 1] && [$rect yMin] < [lindex $box 3]} {
          return 1
        }
      }
    }
  }
  return 0
}

# CRITICAL WIRES
# Fill beside a wire adds to its capacitance. The wires of every path within
# fill_keepout_slack of failing, timed without the fill, keep a margin free of
# fill on their own layer and the layers next to it. The rectangles are kept in buckets of 20 um.
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {20 * $dbu}]
set margin [expr {round($fill_keepout * $dbu)}]
set critical_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $fill_keepout_slack] {
  foreach point [get_property $path_end points] {
    foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
      dict set critical_nets [get_full_name $net] 1
    }
  }
}
set keepouts [dict create]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name [dict keys $critical_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $wire_path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set box [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
      set level [lsearch $fill_layer_order [[$shape getTechLayer] getName]]
      if {$level < 0} {
        continue
      }
      foreach layer [lrange $fill_layer_order [expr {max($level - 1, 0)}] [expr {$level + 1}]] {
      for {set x [expr {[lindex $box 0] / $bucket}]} {$x <= [lindex $box 2] / $bucket} {incr x} {
        for {set y [expr {[lindex $box 1] / $bucket}]} {$y <= [lindex $box 3] / $bucket} {incr y} {
          dict lappend keepouts "$layer $x $y" $box
        }
      }
      }
    }
  }
}

# METAL FILL
# flow/fill_rules.tcl writes the rules beside the results.
density_fill -rules $results/fill_rules.json
set kept_out 0
foreach fill [$block getFills] {
  if {[in_keepout [[$fill getTechLayer] getName] [$fill getRect]]} {
    odb::dbFill_destroy $fill
    incr kept_out
  }
}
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
set filled [extracted_slacks $results/6_fill.spef]
set filled_endpoints [endpoint_slacks]
set report [open $reports/6_fill_summary.rpt w]
dict for {layer count} $fill_counts {
  puts $report [format "fill %-9s %7d shapes" $layer $count]
}
puts $report [format "fill kept %.2f um from %d nets on paths within %.2f ns of failing: %d shapes removed" \
  $fill_keepout [dict size $critical_nets] $fill_keepout_slack $kept_out]
puts $report "router's extraction  without fill          with fill               change"
foreach {corner check slack tns} $unfilled {filled_corner filled_check filled_slack filled_tns} $filled {
  puts $report [format "%-4s %-5s WNS %7.3f TNS %9.3f   WNS %7.3f TNS %9.3f   WNS %+7.3f" $corner $check \
    $slack $tns $filled_slack $filled_tns [expr {$filled_slack - $slack}]]
}

# Worst slack of each class of endpoints with and without the fill, for the
# figures that sign-off reports by class.
set classes {
  "every endpoint"         {.*}
  "SRAM read registers"    {\.rdata\[\d+\]\$_DFF_P_/D$}
  "SRAM inputs"            {\.u_sram/A_(?!CLK)}
  "corr_samples, corr_frame" {^corr_}
  "wave_out"               {^wave_out}
}
foreach {index check} {0 setup 1 hold} {
  foreach {class pattern} $classes {
    set before INF
    set after INF
    dict for {pin pair} $unfilled_endpoints {
      if {![regexp $pattern $pin] || ![dict exists $filled_endpoints $pin]} {
        continue
      }
      set slack [lindex $pair $index]
      set filled_slack [lindex [dict get $filled_endpoints $pin] $index]
      if {$slack ne "INF" && ($before eq "INF" || $slack < $before)} {
        set before $slack
      }
      if {$filled_slack ne "INF" && ($after eq "INF" || $filled_slack < $after)} {
        set after $filled_slack
      }
    }
    if {$before eq "INF" || $after eq "INF"} {
      error "no $check slack of $class with and without the fill"
    }
    puts $report [format "%-5s %-26s worst %7.3f without fill %7.3f with fill, change %+7.3f ns" $check $class \
      $before $after [expr {$after - $before}]]
  }
}
close $report
