set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set_thread_count $threads
set base $::env(M1_BASE)
set reports $results/reports
file mkdir $reports
foreach name {m1_global.rpt m1_route_drc.rpt} {
  file delete $reports/$name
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
  puts $report "slew violations [sta::max_slew_violation_count]"
  puts $report "capacitance violations [sta::max_capacitance_violation_count]"
  puts $report "fanout violations [sta::max_fanout_violation_count]"
  close $report
}

proc misses {} {
  set count 0
  foreach corner {slow fast} {
    foreach side {max min} {
      if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
        incr count
      }
    }
  }
  expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    [sta::max_fanout_violation_count]}
}

# Master, location and orientation of every instance, fill and decaps included, by name.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc extract {} {
  global results rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/5_final.spef
  read_spef $results/5_final.spef
}

proc um {dbu_value} {
  global dbu
  expr {$dbu_value / double($dbu)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# READ BASE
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
read_db $base/5_final.odb
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp -nocase -line {^.*not found.*$} $sdc_log missing]} {
  error "SDC names an object that does not exist: $missing"
}
source $flow_dir/rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_trunk_layers
read_spef $base/5_final.spef
report_corners $reports/m1_base.rpt

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set base_places [cell_places]

# Registers by their names without escapes.
set registers {}
foreach inst [$block getInsts] {
  dict set registers [string map {\\ {}} [$inst getName]] $inst
}

proc register {pattern} {
  global registers
  set found [dict keys $registers $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern"
  }
  dict get $registers [lindex $found 0]
}

# FREE SPARE CELLS
# A spare is free while every signal input is on a tie net of its group and its output is open.
set spare_functions {
  sg13g2_nor2_2  nor
  sg13g2_a21oi_1 nor
  sg13g2_nand2_2 nand
  sg13g2_mux2_1  mux
  sg13g2_inv_2   inv
}
set spare_groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp "^${spare_prefix}_(\\d+)_(\\d+)_" [$inst getName] -> column row] ||
      ![dict exists $spare_functions $master]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "${spare_prefix}_*_low_*" [$net getName]])} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spare_groups ${column}_${row} $inst
  }
}
if {[dict size $spare_groups] == 0} {
  error "no free spare cells found"
}

# CONES
# Each cone is an AND of literals built from two-input gates: NOR merges two literals that must be 0, NAND two that
# must be 1, and a mux with its A1 on the tie net gives ~S & A0. Literals are paired by distance at each level.
set cone_groups {}
set assignment {}
set cone_nets {}
set cone_lines {}
set cone_index 0

proc take_cell {cone functions target} {
  global cone_groups spare_functions
  set best ""
  set best_distance 0
  foreach group [dict get $cone_groups $cone] {
    foreach inst [dict get $::spare_groups $group] {
      if {[dict get $spare_functions [[$inst getMaster] getName]] ni $functions || [info exists ::used($inst)]} {
        continue
      }
      set length [distance [centre $inst] $target]
      if {$best eq "" || $length < $best_distance} {
        set best $inst
        set best_distance $length
      }
    }
  }
  if {$best eq ""} {
    error "cone $cone has no free spare cell for [join $functions /]"
  }
  set ::used($best) 1
  return $best
}

# Moves an input pin of a spare cell from its tie net to the given net.
# Spares are held against repair, so the hold is lifted while they are wired.
proc rewire {inst pin net} {
  global cone_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set cone_nets $old 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set cone_nets $net 1
}

# Adds a gate of the cone. Each input is {net position source}, where source names the register pin or gate that
# drives the net for the reference netlist. Returns the gate's output in the same form.
proc gate {cone function inputs {sink ""}} {
  global block cone_index assignment cone_lines
  set points [lmap input $inputs {lindex $input 1}]
  if {$sink ne ""} {
    lappend points [lindex $sink 1]
  }
  set inst [take_cell $cone [expr {$function in {and_not or} ? "mux" : $function}] [centroid $points]]
  set master [[$inst getMaster] getName]
  set name m1_${cone}_[incr cone_index]
  set output [odb::dbNet_create $block $name]
  lassign $inputs first second
  switch -- $function/$master {
    nor/sg13g2_nor2_2 - nand/sg13g2_nand2_2 {
      set pins [list A $first B $second]
    }
    nor/sg13g2_a21oi_1 {
      set pins [list A1 $first A2 $first B1 $second]
    }
    inv/sg13g2_inv_2 {
      set pins [list A $first]
    }
    and_not/sg13g2_mux2_1 {
      set pins [list S $first A0 $second]
    }
    or/sg13g2_mux2_1 {
      set pins [list S $first A1 $first A0 $second]
    }
    default {
      error "no mapping of $function onto $master"
    }
  }
  set sources {}
  foreach {pin input} $pins {
    rewire $inst $pin [lindex $input 0]
    lappend sources $pin=[lindex $input 2]
  }
  if {$function eq "and_not"} {
    set tie [[$inst findITerm A1] getNet]
    if {$tie eq "NULL" || ![string match "${::spare_prefix}_*_low_*" [$tie getName]]} {
      error "[$inst getName]/A1 is not on a tie net"
    }
    lappend sources A1=tie:low
  }
  [$inst findITerm [expr {$master eq "sg13g2_mux2_1" ? "X" : "Y"}]] connect $output
  $inst setDoNotTouch 1
  dict set ::cone_nets $output 1
  lappend cone_lines [list $name $master [$inst getName] $sources $function]
  dict lappend assignment $cone [list $inst $function $name]
  list $output [centre $inst] gate:$name
}

proc pair_by_distance {signals} {
  set pairs {}
  while {[llength $signals] >= 2} {
    set middle [centroid [lmap signal $signals {lindex $signal 1}]]
    set far [lindex [lsort -real -decreasing -index 0 [lmap signal $signals {
      list [distance [lindex $signal 1] $middle] $signal}]] 0 1]
    set signals [lsearch -all -inline -not -exact $signals $far]
    set near [lindex [lsort -real -index 0 [lmap signal $signals {
      list [distance [lindex $signal 1] [lindex $far 1]] $signal}]] 0 1]
    set signals [lsearch -all -inline -not -exact $signals $near]
    lappend pairs [list $far $near]
  }
  list $pairs $signals
}

# Builds the AND of {signal polarity} literals, polarity 1 where the literal must be 1. Returns {signal polarity}.
proc and_tree {cone literals} {
  while {[llength $literals] > 1} {
    set next {}
    foreach polarity {0 1} {
      set signals [lmap literal $literals {expr {[lindex $literal 1] == $polarity ? [lindex $literal 0] : [continue]}}]
      lassign [pair_by_distance $signals] pairs rest
      set left($polarity) $rest
      foreach pair $pairs {
        lappend next [list [gate $cone [expr {$polarity ? "nand" : "nor"}] $pair] [expr {!$polarity}]]
      }
    }
    if {[llength $left(0)] && [llength $left(1)]} {
      lappend next [list [gate $cone and_not [list [lindex $left(0) 0] [lindex $left(1) 0]]] 1]
      set left(0) [lrange $left(0) 1 end]
      set left(1) [lrange $left(1) 1 end]
    }
    foreach polarity {0 1} {
      foreach signal $left($polarity) {
        lappend next [list $signal $polarity]
      }
    }
    set literals $next
  }
  lindex $literals 0
}

proc pin_signal {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  set location [$iterm getAvgXY]
  list $net [lrange $location 1 2] pin:[string map {\\ {}} [$inst getName]]/$pin
}

# Moves a register's D pin onto the cone's output.
proc drive_register {inst signal} {
  global cone_nets cone_lines
  set iterm [$inst findITerm D]
  dict set cone_nets [$iterm getNet] 1
  $iterm disconnect
  $iterm connect [lindex $signal 0]
  lappend cone_lines [list sink [string map {\\ {}} [$inst getName]]/D [lindex $signal 2]]
}

# Groups are handed to a cone whole, the nearest to its registers first, until they hold the cells it needs.
proc assign_groups {cone anchor needs} {
  global cone_groups spare_groups spare_functions
  set order [lsort -real -index 0 [lmap group [dict keys $spare_groups] {
    if {[lsearch -exact [concat {*}[dict values $cone_groups]] $group] >= 0} {
      continue
    }
    list [distance [centre [lindex [dict get $spare_groups $group] 0]] $anchor] $group
  }]]
  set have {}
  set groups {}
  foreach entry $order {
    set enough 1
    dict for {function count} $needs {
      if {![dict exists $have $function] || [dict get $have $function] < $count} {
        set enough 0
      }
    }
    if {$enough} {
      break
    }
    set group [lindex $entry 1]
    lappend groups $group
    foreach inst [dict get $spare_groups $group] {
      dict incr have [dict get $spare_functions [[$inst getMaster] getName]]
    }
  }
  dict set cone_groups $cone $groups
}

# SYMMETRIC CLIP
# y_r6[0] takes D0 | (D == 0x8000), that is NAND(~D0, NAND(D15, ~D14, ..., ~D1)).
global_route -start_incremental
set clip_cones {}
for {set lane 0} {$lane < 4} {incr lane} {
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bits [register "g_lane\\\[$lane\\\].u_lane.y_r6\\\[$bit\\\]\$*"]
  }
  dict set clip_cones clip$lane $bits
  assign_groups clip$lane [centroid [lmap inst $bits {centre $inst}]] {nor 9 nand 6 inv 1}
}
set cones [dict keys $clip_cones]

# ID
# The ID read sets bit 1 and clears bit 0 of the response word. The read is decoded from the registers as
# state == CORE_ACCESS (1), no write, address 0. The state registers lie 500 um north of the others and drive
# the core's own decode, so their bits are merged in a group beside them and one net goes south.
set state_sources {}
foreach bit {0 1 2} {
  lappend state_sources [register "u_ring_core.state\\\[$bit\\\]\$*"]
}
set id_sources [list [register "u_ring_core.access_write\$*"]]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend id_sources [register "u_ring_core.access_addr\\\[$bit\\\]\$*"]
}
set id_sinks [list [register "u_ring_core.xrsp_data\\\[0\\\]\$*"] [register "u_ring_core.xrsp_data\\\[1\\\]\$*"]]
assign_groups id_state [centroid [lmap inst $state_sources {centre $inst}]] {nor 1 nand 1}
assign_groups id [centroid [lmap inst [concat $id_sources $id_sinks] {centre $inst}]] {nor 11 nand 5 mux 3}
lappend cones id_state id

dict for {cone bits} $clip_cones {
  set literals {}
  for {set bit 1} {$bit < 16} {incr bit} {
    lappend literals [list [pin_signal [lindex $bits $bit] D] [expr {$bit == 15}]]
  }
  lassign [and_tree $cone $literals] minimum polarity
  if {$polarity != 0} {
    error "$cone: the tree ends active high"
  }
  set sink [lindex $bits 0]
  set low_bit [gate $cone inv [list [pin_signal $sink D]] [list {} [centre $sink]]]
  drive_register $sink [gate $cone nand [list $low_bit $minimum] [list {} [centre $sink]]]
}

set literals {}
foreach inst $state_sources {
  lappend literals [list [pin_signal $inst Q] [expr {$inst eq [lindex $state_sources 0]}]]
}
set literals [list [and_tree id_state $literals]]
foreach inst $id_sources {
  lappend literals [list [pin_signal $inst Q] 0]
}
lassign [and_tree id $literals] id_read polarity
if {$polarity != 1} {
  error "id: the tree ends active low"
}
lassign $id_sinks bit0 bit1
set bit0_signal [gate id and_not [list $id_read [pin_signal $bit0 D]] [list {} [centre $bit0]]]
set bit1_signal [gate id or [list $id_read [pin_signal $bit1 D]] [list {} [centre $bit1]]]
drive_register $bit0 $bit0_signal
drive_register $bit1 $bit1_signal

# TIE NETS
# A tie cell left with no load would read as a removed cell, so it takes over a free input of its group from a
# tie net that keeps another load.
set moved_ties 0
proc tie_loads {net} {
  expr {[llength [$net getITerms]] - 1}
}
foreach net [dict keys $cone_nets] {
  if {![regexp "^${spare_prefix}_(\\d+_\\d+)_low_" [$net getName] -> group] || [tie_loads $net] > 0} {
    continue
  }
  set donor ""
  foreach other [$block getNets] {
    if {$other ne $net && [string match "${spare_prefix}_${group}_low_*" [$other getName]] && [tie_loads $other] > 1} {
      set donor $other
      break
    }
  }
  if {$donor eq ""} {
    error "tie net [$net getName] lost every load, and its group has no free input to give it"
  }
  set iterm [lindex [lmap iterm [$donor getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  [$iterm getInst] setDoNotTouch 1
  dict set cone_nets $donor 1
  incr moved_ties
}

# VDD FEED
# The rails east of the table column start 2.4 um east of the nearest VDD strap, so their west ends were fed from
# the next strap only. A TopMetal1 strap over the rows' west end gets the via stacks of that next strap, copied
# onto every rail and Metal5 strap that it crosses. It keeps the TopMetal1 spacing from the old strap.
set vdd [$block findNet VDD]
set core [$block getCoreArea]
set rows_west [$core xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin]} {
    set rows_west [expr {min($rows_west, [$box xMin])}]
  }
}
set top_layer [$tech findLayer TopMetal1]
set straps {}
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box dy] > [$box dx]} {
      lappend straps [list [$box xMin] [$box xMax] $box]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set west_strap ""
set east_strap ""
foreach strap $straps {
  if {[lindex $strap 1] < $rows_west} {
    set west_strap $strap
  } elseif {$east_strap eq ""} {
    set east_strap $strap
  }
}
if {$west_strap eq "" || $east_strap eq ""} {
  error "no VDD straps on both sides of the rows' west end at [um $rows_west] um"
}
set strap_width [expr {[lindex $east_strap 1] - [lindex $east_strap 0]}]
set feed_west [expr {max($rows_west, [lindex $west_strap 1] + [$top_layer getSpacing])}]
set feed_west [expr {int(ceil($feed_west / 10.0)) * 10}]
set shift [expr {$feed_west - [lindex $east_strap 0]}]

set rails {}
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN} && [[$box getTechLayer] getName] in {Metal1 Metal5}} {
      lappend rails [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc covered {layer x0 x1 y} {
  foreach rail $::rails {
    lassign $rail name rx0 ry0 rx1 ry1
    if {$name eq $layer && $rx0 <= $x0 && $x1 <= $rx1 && $ry0 <= $y && $y <= $ry1} {
      return 1
    }
  }
  return 0
}

# The east strap's vias, by height. A stack that starts on Metal1 needs a rail under the new strap, one that
# starts on Metal5 a Metal5 strap.
set east_vias {}
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box xMin] >= [lindex $east_strap 0] && [$box xMax] <= [lindex $east_strap 1]} {
      dict lappend east_vias [lindex [$box getViaXY] 1] $box
    }
  }
}
set feed_wire [odb::dbSWire_create $vdd ROUTED]
set feed_boxes [list [odb::dbSBox_create $feed_wire $top_layer [expr {[lindex $east_strap 0] + $shift}] \
  [[lindex $east_strap 2] yMin] [expr {[lindex $east_strap 1] + $shift}] [[lindex $east_strap 2] yMax] STRIPE]]
set stacks {}
set skipped 0
dict for {y boxes} $east_vias {
  set bottoms [lmap box $boxes {[[$box getBlockVia] getBottomLayer] getName}]
  set x0 [expr {[lindex $east_strap 0] + $shift}]
  set x1 [expr {[lindex $east_strap 1] + $shift}]
  set lowest [expr {"Metal1" in $bottoms ? "Metal1" : ("Metal5" in $bottoms && [llength $bottoms] == 1 ? "Metal5" : "")}]
  if {$lowest eq "" || ![covered $lowest $x0 $x1 $y]} {
    incr skipped
    continue
  }
  foreach box $boxes {
    lassign [$box getViaXY] via_x via_y
    lappend feed_boxes [odb::dbSBox_create $feed_wire [$box getBlockVia] [expr {$via_x + $shift}] $via_y STRIPE]
  }
  dict set stacks $y $lowest
}
# Metal5 patches that the grid generator added for minimum area go with their stacks.
foreach swire [$vdd getSWires] {
  if {$swire eq $feed_wire} {
    continue
  }
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL" ||
        [$box xMin] < [lindex $east_strap 0] || [$box xMax] > [lindex $east_strap 1]} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[dict exists $stacks $y] && [dict get $stacks $y] eq "Metal1"} {
      lappend feed_boxes [odb::dbSBox_create $feed_wire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
        [expr {[$box xMax] + $shift}] [$box yMax] DRCFILL]
    }
  }
}
set rail_stacks [llength [lsearch -all [dict values $stacks] Metal1]]
puts "VDD feed at x [um $feed_west] to [um [expr {$feed_west + $strap_width}]] um, $rail_stacks stacks to rails,\
  [expr {[dict size $stacks] - $rail_stacks}] vias to Metal5 straps, $skipped of the east strap's stacks not copied"

# DISPLACED WIRES
# Signal wires within a spacing of the new shapes on Metal1 to Metal5 are routed again.
set feed_x0 [expr {$feed_west - round(0.5 * $dbu)}]
set feed_x1 [expr {$feed_west + $strap_width + round(0.5 * $dbu)}]
set obstacles {}
foreach box $feed_boxes {
  if {[$box isVia]} {
    foreach via_box [$box getViaBoxes] {
      set layer [$via_box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend obstacles [list $layer [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
      }
    }
  } else {
    lappend obstacles [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set displaced {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL" || [dict exists $cone_nets $net]} {
    continue
  }
  set bbox [$wire getBBox]
  if {[$bbox xMax] < $feed_x0 || [$bbox xMin] > $feed_x1} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set boxes {}
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    } else {
      set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    foreach wire_box $boxes {
      lassign $wire_box layer x0 y0 x1 y1
      if {$x1 < $feed_x0 || $x0 > $feed_x1} {
        continue
      }
      foreach obstacle $obstacles {
        lassign $obstacle obstacle_layer ox0 oy0 ox1 oy1
        set gap [$layer getSpacing]
        if {$layer eq $obstacle_layer && $x0 < $ox1 + $gap && $ox0 < $x1 + $gap && $y0 < $oy1 + $gap && $oy0 < $y1 + $gap} {
          dict set displaced $net 1
          break
        }
      }
      if {[dict exists $displaced $net]} {
        break
      }
    }
    if {[dict exists $displaced $net]} {
      break
    }
  }
}
# A displaced clock net keeps its cells and sinks. Only its wire is routed again.
set clock_displaced [lmap net [dict keys $displaced] {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
puts "cone nets [dict size $cone_nets], displaced by the feed [dict size $displaced]"

# ROUTING
set routed [dict merge $cone_nets $displaced]
foreach net [dict keys $routed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
tee -file $reports/m1_global.rpt {global_route -end_incremental -verbose}
detailed_route -output_drc $reports/m1_route_drc.rpt -verbose 1

# ROUTING CHECKS
drt::check_drc -output_file $reports/m1_drc.rpt
set drc [open $reports/m1_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $drc]]]
close $drc
set antennas [check_antennas -report_file $reports/m1_antenna.rpt]

# SAVE
write_db $results/5_final.odb
write_def $results/5_final.def
write_verilog -remove_cells [concat $filler_masters $decap_masters] $results/5_final.v
extract
report_corners $reports/m1_final.rpt

# CONE TABLE
# One line a gate: its name, master, spare cell and the source of each input pin, then one line a changed
# register pin. The reference netlist is built from it.
set table [open $results/cones.txt w]
foreach line $cone_lines {
  puts $table $line
}
close $table

# SPARE ASSIGNMENT
set report [open $reports/m1_spares.rpt w]
puts $report [format "%-6s %-28s %-15s %-8s %-16s %10s" cone spare cell function gate to_sink_um]
set sink_of {}
dict for {cone bits} $clip_cones {
  dict set sink_of $cone [list [lindex $bits 0]]
}
dict set sink_of id $id_sinks
dict set sink_of id_state $id_sinks
foreach cone $cones {
  set sinks [lmap inst [dict get $sink_of $cone] {centre $inst}]
  foreach entry [dict get $assignment $cone] {
    lassign $entry inst function name
    set length [tcl::mathfunc::min {*}[lmap sink $sinks {distance [centre $inst] $sink}]]
    puts $report [format "%-6s %-28s %-15s %-8s %-16s %10.1f" $cone [$inst getName] [[$inst getMaster] getName] \
      $function $name [um $length]]
  }
}
set used_count [llength [array names used]]
set free 0
dict for {group insts} $spare_groups {
  foreach inst $insts {
    if {![info exists used($inst)]} {
      incr free
    }
  }
}
puts $report "groups by cone: [join [lmap cone $cones {list $cone [dict get $cone_groups $cone]}] {, }]"
puts $report "spare cells used $used_count, free $free (ties not counted), free inputs moved to an unloaded tie net $moved_ties"
close $report

# CHANGED PATHS
# Setup slack at the slow corner of every path into a changed register pin, and of every path through a net
# that the cones load.
set report [open $reports/m1_paths.rpt w]
puts $report [format "%-6s %-56s %9s" cone pin slack_ns]
foreach cone $cones {
  if {$cone eq "id"} {
    set pins [concat [lmap inst $id_sinks {list $inst D}] [lmap inst $id_sources {list $inst Q}]]
  } elseif {$cone eq "id_state"} {
    set pins [lmap inst $state_sources {list $inst Q}]
  } else {
    set pins [lmap inst [dict get $clip_cones $cone] {list $inst D}]
  }
  foreach pin $pins {
    lassign $pin inst pin_name
    set name [$inst getName]/$pin_name
    set option [expr {$pin_name eq "D" ? "-to" : "-through"}]
    set paths [find_timing_paths $option [get_pins $name] -path_delay max]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $report [format "%-6s %-56s %9s" $cone [string map {\\ {}} $name] $slack]
  }
}
close $report

# CHANGES AGAINST THE BASE
set changed 0
dict for {name place} [cell_places] {
  if {![dict exists $base_places $name] || [dict get $base_places $name] ne $place} {
    incr changed
  }
}
set removed [expr {[dict size $base_places] - [dict size [cell_places]] + $changed}]
set report [open $reports/m1_summary.rpt w]
puts $report "instances [dict size $base_places], changed or added $changed, removed or changed $removed"
puts $report "spare cells used $used_count"
puts $report "nets routed again [dict size $routed] (cones [dict size $cone_nets], feed [dict size $displaced])"
puts $report "VDD feed x [um $feed_west] um, width [um $strap_width] um, stacks to rails $rail_stacks,\
  vias to Metal5 straps [expr {[dict size $stacks] - $rail_stacks}]"
puts $report "clock nets routed again: [expr {[llength $clock_displaced] ? [join $clock_displaced {, }] : "none"}]"
puts $report "router violations $markers"
puts $report "antenna violations $antennas"
puts $report "misses [misses]"
close $report
if {$changed || $removed || $markers || $antennas || [misses]} {
  error "metal revision M1 changes cells, misses timing or routing, see $reports/m1_summary.rpt"
}
