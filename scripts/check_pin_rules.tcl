source [file dirname [file normalize [info script]]]/def_pins.tcl

if {[llength $argv] ni {1 2} || ([llength $argv] == 2 && [lindex $argv 1] ne "revb")} {
  puts stderr "usage: tclsh check_pin_rules.tcl LAYOUT.def \[revb\]"
  exit 2
}
lassign $argv def_file revision
set revb [expr {$revision eq "revb"}]

# Widths of the flip-flop masters, from the cell LEF.
proc flop_sizes {path} {
  set channel [open $path]
  set sizes [dict create]
  set master ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {[string match sg13g2_*df* $master] && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      dict set sizes $master [list $width $height]
    }
  }
  close $channel
  if {![dict size $sizes]} {
    error "$path holds no flip-flop"
  }
  return $sizes
}

# Die width and the x span of each lane's flip-flops, read from the DEF up to the end of its components. A lane's
# span runs from the west side of its west-most flip-flop (g_lane[p].u_lane.*, master sg13g2_*df*) to the east side
# of its east-most one, in um from the die's west edge. Given a table master and name pattern, it also returns the
# height of every row and the placement of that table, in um from the die's south-west corner.
proc lane_spans {path sizes {table_master ""} {table_pattern ""}} {
  set channel [open $path]
  set number 0
  set dbu ""
  set die ""
  set declared ""
  set count 0
  set statement {}
  set spans [dict create]
  set done 0
  set rows {}
  set table {}
  while {[gets $channel line] >= 0} {
    incr number
    if {$declared eq ""} {
      if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+) ;} $line -> dbu]} {
        continue
      }
      set tokens [regexp -all -inline {\S+} $line]
      if {[lindex $tokens 0] eq "DIEAREA"} {
        if {[llength $tokens] != 10} {
          error "$path line $number: the die area is not a rectangle"
        }
        set die [concat [def_point $tokens 1] [def_point $tokens 5]]
      } elseif {[lindex $tokens 0] eq "ROW" && $table_master ne ""} {
        if {[llength $tokens] < 6 || ![string is entier -strict [lindex $tokens 4]]} {
          error "$path line $number: unread ROW line"
        }
        lappend rows [lindex $tokens 4]
      } elseif {[lindex $tokens 0] eq "COMPONENTS"} {
        if {[llength $tokens] != 3 || ![string is integer -strict [lindex $tokens 1]]} {
          error "$path line $number: unread COMPONENTS line"
        }
        if {$dbu eq "" || $die eq ""} {
          error "$path: units or die area missing ahead of COMPONENTS"
        }
        set declared [lindex $tokens 1]
      }
      continue
    }

    # COMPONENTS SECTION
    set line [string trim $line]
    if {$line eq "END COMPONENTS"} {
      if {[llength $statement]} {
        error "$path line $number: END COMPONENTS inside a statement"
      }
      set done 1
      break
    }
    if {$line eq ""} {
      continue
    }
    lappend statement {*}[regexp -all -inline {\S+} $line]
    if {[lindex $statement end] ne ";"} {
      continue
    }
    if {[lindex $statement 0] ne "-" || [llength $statement] < 4} {
      error "$path line $number: unread component '[lrange $statement 0 3]'"
    }
    incr count
    set tokens $statement
    set statement {}
    set name [lindex $tokens 1]
    set master [lindex $tokens 2]
    if {$master eq $table_master && [regexp $table_pattern [string map {\\ {}} $name]]} {
      set index [lsearch -regexp $tokens {^(PLACED|FIXED)$}]
      if {$index < 0} {
        error "$name is not placed"
      }
      if {[llength $table]} {
        error "$name: a second component matches $table_pattern"
      }
      set table [list $master {*}[def_point $tokens [expr {$index + 1}]] [lindex $tokens [expr {$index + 5}]]]
    }
    if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.} $name -> lane] || ![string match sg13g2_*df* $master]} {
      continue
    }
    if {![dict exists $sizes $master]} {
      error "$name: master $master is not in the cell LEF"
    }
    set index [lsearch -regexp $tokens {^(PLACED|FIXED)$}]
    if {$index < 0} {
      error "$name is not placed"
    }
    lassign [def_point $tokens [expr {$index + 1}]] x y
    set orientation [lindex $tokens [expr {$index + 5}]]
    lassign [dict get $sizes $master] width height
    switch -- $orientation {
      N - S - FN - FS {set extent $width}
      E - W - FE - FW {set extent $height}
      default {error "$name: unknown orientation '$orientation'"}
    }
    set west [expr {double($x - [lindex $die 0]) / $dbu}]
    set east [expr {$west + $extent}]
    if {[dict exists $spans $lane]} {
      lassign [dict get $spans $lane] flops lane_west lane_east
      dict set spans $lane [list [incr flops] [expr {min($west, $lane_west)}] [expr {max($east, $lane_east)}]]
    } else {
      dict set spans $lane [list 1 $west $east]
    }
  }
  close $channel

  if {$declared eq ""} {
    error "$path has no COMPONENTS section"
  }
  if {!$done} {
    error "$path ends inside the COMPONENTS section"
  }
  if {$count != $declared} {
    error "$path declares $declared components and holds $count"
  }
  set rows [lmap y [lsort -integer -unique $rows] {expr {double($y - [lindex $die 1]) / $dbu}}]
  if {[llength $table]} {
    lassign $table master x y orientation
    set table [list $master [expr {double($x - [lindex $die 0]) / $dbu}] [expr {double($y - [lindex $die 1]) / $dbu}] \
      $orientation]
  }
  return [list [expr {double([lindex $die 2] - [lindex $die 0]) / $dbu}] $spans $rows $table]
}

# Height of a macro in um, from its LEF.
proc macro_height {path name} {
  set channel [open $path]
  set master ""
  set height ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {$master eq $name && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      break
    }
  }
  close $channel
  if {$height eq ""} {
    error "$path holds no size of $name"
  }
  return $height
}

proc along {row axis} {
  dict with row {
    return [expr {$axis eq "x" ? ($x0_um + $x1_um) / 2.0 : ($y0_um + $y1_um) / 2.0}]
  }
}

proc on_edge {row edge} {
  return [expr {$edge in [split [dict get $row edge] +]}]
}

if {[catch {
  # SETTINGS
  # The settings read the flow's result paths, which this check does not use.
  foreach name {FLOW_RESULTS FLOW_NETLIST FLOW_SDC} {
    if {![info exists ::env($name)]} {
      set ::env($name) ""
    }
  }
  source [file dirname [file normalize [info script]]]/../flow/settings.tcl

  # LAYOUT
  # With an LMS strip the west ports stand beside it. Its floor is the first row boundary at least the residual
  # table's channel over the table's top.
  set strip_floor ""
  if {$lms_strip} {
    lassign [lane_spans $def_file [flop_sizes $cell_lef] $resid_master $resid_table_pattern] die_width spans rows table
    if {![llength $table]} {
      error "$def_file holds no $resid_master matching $resid_table_pattern"
    }
    lassign $table master x y orientation
    if {$orientation ni {N S FN FS}} {
      error "the residual table stands turned ($orientation)"
    }
    set channel_top [expr {$y + [macro_height [file join $platform_lef $resid_master.lef] $resid_master] + $resid_channel}]
    foreach row $rows {
      if {$row >= $channel_top - 1e-6} {
        set strip_floor $row
        break
      }
    }
    if {$strip_floor eq ""} {
      error [format "no row over the residual table's channel, which ends at %.3f um" $channel_top]
    }
  } else {
    lassign [lane_spans $def_file [flop_sizes $cell_lef]] die_width spans
  }
  set pins [dict create]
  foreach line [def_pin_rows $def_file] {
    set row [dict create]
    foreach column $pin_columns value [split $line ,] {
      dict set row $column $value
    }
    dict lappend pins [dict get $row pin] $row
  }
} message]} {
  puts "PIN RULES FAILED: $message"
  exit 1
}

set faults {}
set signal_pins [dict create]
dict for {name rows} $pins {
  if {$name in {VDD VSS}} {
    continue
  }
  if {[llength $rows] != 1} {
    lappend faults "$name: [llength $rows] shapes, the rules read one"
    continue
  }
  dict set signal_pins $name [lindex $rows 0]
}

# LANES
set lanes 4
set corr_bits 16
set adc_bits 12
set lane_pins 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $spans $lane]} {
    lappend faults "lane $lane: no flip-flops, so no span to check its pins against"
    continue
  }
  lassign [dict get $spans $lane] flops west east
  set groups [dict create north {} south {}]
  for {set bit 0} {$bit < $corr_bits} {incr bit} {
    dict lappend groups north "corr_samples\[[expr {$corr_bits * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < $adc_bits} {incr bit} {
    dict lappend groups south "adc_samples\[[expr {$adc_bits * $lane + $bit}]\]"
  }
  if {$lane == 0} {
    dict lappend groups north corr_frame
    dict lappend groups south adc_frame
  }
  dict for {edge names} $groups {
    foreach name $names {
      if {![dict exists $signal_pins $name]} {
        lappend faults "$name: missing pin, planned on the $edge edge over lane $lane"
        continue
      }
      incr lane_pins
      set row [dict get $signal_pins $name]
      if {![on_edge $row $edge]} {
        lappend faults "$name: wrong edge, [dict get $row edge], planned $edge"
      }
      set x [along $row x]
      if {$x < $west || $x > $east} {
        lappend faults [format "%s: off its lane, x %.3f um outside lane %d (%.3f to %.3f um)" $name $x $lane \
          $west $east]
      }
    }
  }
}

# RESERVE
# In revision B the reserve holds the wave_out bus and nothing else. Its pins must lie wholly inside it.
set reserve_west [expr {$die_width - $revb_north_span}]
set wave_bits 72
set reserve_pins 0
dict for {name row} $signal_pins {
  set wave [regexp {^wave_out\[\d+\]$} $name]
  if {$revb && $wave} {
    continue
  }
  if {[on_edge $row north] && [dict get $row x1_um] > $reserve_west} {
    lappend faults [format "%s: in the reserve, x %.3f to %.3f um, the reserve starts at %.3f um" $name \
      [dict get $row x0_um] [dict get $row x1_um] $reserve_west]
  }
}
if {$revb} {
  for {set bit 0} {$bit < $wave_bits} {incr bit} {
    set name "wave_out\[$bit\]"
    if {![dict exists $signal_pins $name]} {
      lappend faults "$name: missing pin, planned in the reserve"
      continue
    }
    set row [dict get $signal_pins $name]
    if {![on_edge $row north]} {
      lappend faults "$name: off the north edge, on the [dict get $row edge] edge"
      continue
    }
    if {[dict get $row x0_um] < $reserve_west || [dict get $row x1_um] > $die_width} {
      lappend faults [format "%s: outside the reserve, x %.3f to %.3f um, the reserve is %.3f to %.3f um" $name \
        [dict get $row x0_um] [dict get $row x1_um] $reserve_west $die_width]
      continue
    }
    incr reserve_pins
  }
}

# WEST EDGE
# No west port stands beside the table column or its channels.
set west_ports 0
if {$strip_floor ne ""} {
  dict for {name row} $signal_pins {
    if {[on_edge $row west]} {
      incr west_ports
      if {[dict get $row y0_um] < $strip_floor} {
        lappend faults [format "%s: beside the table column, y %.3f um on the west edge, under the LMS strip's floor\
          at %.3f um" $name [dict get $row y0_um] $strip_floor]
      }
    }
  }
}

# BIT ORDER
# Along each edge the position grows with the bit index, x on the north and south edges and y on the others.
set buses [dict create]
dict for {name row} $signal_pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses [list $bus [dict get $row edge]] [list $bit $name]
  }
}
dict for {key bits} $buses {
  lassign $key bus edge
  set axis [expr {[lindex [split $edge +] 0] in {north south} ? "x" : "y"}]
  set direction [expr {$axis eq "x" ? "east" : "north"}]
  set previous ""
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry bit name
    set position [along [dict get $signal_pins $name] $axis]
    if {$previous ne "" && $position <= [lindex $previous 1]} {
      lappend faults [format "%s: bit order, %s %.3f um on the %s edge, not %s of %s at %.3f um" $name $axis \
        $position $edge $direction [lindex $previous 0] [lindex $previous 1]]
    }
    set previous [list $name $position]
  }
}

# SUMMARY
puts [format "%s: %d pins, %d checked against the pin plan, %s rules" $def_file [dict size $pins] \
  [dict size $signal_pins] [expr {$revb ? "revision B" : "base"}]]
dict for {lane span} [lsort -stride 2 -integer $spans] {
  lassign $span flops west east
  puts [format "lane %d: %d flip-flops, x %.3f to %.3f um" $lane $flops $west $east]
}
puts [format "reserve: north edge from x %.3f to %.3f um (%.3f um)" $reserve_west $die_width $revb_north_span]
if {$strip_floor ne ""} {
  puts [format "west edge: %d ports, the LMS strip from y %.3f um" $west_ports $strip_floor]
}

if {[llength $faults]} {
  puts [join $faults \n]
  set count [llength $faults]
  puts "PIN RULES FAILED: $count [expr {$count == 1 ? "fault" : "faults"}] in $def_file"
  exit 1
}
puts [format "PIN RULES PASS: %d lane pins over their lanes, %d pins in the reserve, %d buses in bit order" \
  $lane_pins $reserve_pins [dict size $buses]]
