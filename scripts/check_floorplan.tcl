source [file dirname [file normalize [info script]]]/../flow/settings.tcl
source [file dirname [file normalize [info script]]]/../flow/macros.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults {}

# The derivative with one residual table stacks its column from the south
# edge and puts the LMS unit in a strip over it.
set shared_resid [expr {$resid_table_pattern ne "" || $lms_strip}]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# OUTLINE AND UTILIZATION
set aspect [expr {[$core dx] / double([$core dy])}]
if {abs($aspect / 1.6 - 1.0) > 0.02} {
  lappend faults [format "core aspect %.3f, planned 1.6 within 2%%" $aspect]
}
if {[$core dx] < [$core dy]} {
  lappend faults "the long side of the core runs north-south"
}
set cell_area 0.0
set macro_area 0.0
set routed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    set routed 1
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set now [expr {($cell_area + $macro_area) / $core_area}]
set utilization [expr {$routed ? $now : ($cell_area * (1.0 + $growth_repair) + $macro_area) / $core_area}]
puts [format "Die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um (%d rows), aspect %.3f" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {[$core dy] / [[[lindex [$block getRows] 0] getSite] getHeight]}] $aspect]
if {$routed} {
  puts [format "Utilization %.1f%% (cells without fill and decap, and SRAMs, over the core)" [expr {100.0 * $now}]]
} else {
  puts [format "Utilization %.1f%% now and %.1f%% with the tree and repairs" [expr {100.0 * $now}] \
    [expr {100.0 * $utilization}]]
}
if {abs($utilization - $target_utilization) > 0.05} {
  lappend faults [format "utilization %.1f%%, planned %.0f%%" [expr {100.0 * $utilization}] \
    [expr {100.0 * $target_utilization}]]
}
set site [[lindex [$block getRows] 0] getSite]
if {[$core dy] != $core_rows * [$site getHeight] || [$core dx] != $core_sites * [$site getWidth]} {
  lappend faults [format "core of %.2f rows of %.2f sites, planned %d rows of %d sites" \
    [expr {[$core dy] / double([$site getHeight])}] [expr {[$core dx] / double([$site getWidth])}] $core_rows $core_sites]
}
if {$shared_resid} {
  set die_limit $die_area_limit
  set die_area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
  puts [format "Die area %.0f um2, at most %.0f um2 (%.0f um2 to spare)" $die_area $die_limit \
    [expr {$die_limit - $die_area}]]
  if {$die_area > $die_limit} {
    lappend faults [format "die area %.0f um2, over the limit of %.0f um2" $die_area $die_limit]
  }
}

# TABLES AND KEEP-OUTS
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set orientations [dict create resid MX]
foreach {upper lower} [expr {$shared_resid ? $coef_pairs : {}}] {
  dict set orientations coef$upper R0
  dict set orientations coef$lower MX
}
set tables [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $coef_master $resid_master]} {
    continue
  }
  if {$shared_resid} {
    if {[catch {table_key $inst} key]} {
      lappend faults $key
      continue
    }
    set planned [expr {[dict exists $orientations $key] ? [dict get $orientations $key] : "none"}]
    set facing [expr {$key eq "resid" ? "its channel" : "its pair"}]
  } else {
    set kind [expr {$master eq $coef_master ? "coef" : "resid"}]
    set planned [expr {$kind eq "coef" ? "R0" : "MX"}]
    set facing "its pair"
  }
  if {[$inst getOrient] ne $planned} {
    lappend faults "[plain_name $inst] has orientation [$inst getOrient], planned $planned (pins facing $facing)"
  }
  set box [$inst getBBox]
  if {[$box xMin] != [$core xMin] + round($west_corridor * $dbu)} {
    lappend faults [format "%s stands %.2f um from the west core edge, planned %.2f um" [plain_name $inst] \
      [expr {([$box xMin] - [$core xMin]) / double($dbu)}] $west_corridor]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
      lappend faults "row [$row getName] lies in the keep-out of [plain_name $inst]"
    }
  }
  if {$shared_resid} {
    if {[dict exists $tables $key]} {
      lappend faults "two tables $key: [plain_name $inst], [plain_name [dict get $tables $key]]"
    }
    dict set tables $key $inst
    continue
  }
  if {![regexp $macro_phase_regex [$inst getName] -> phase]} {
    lappend faults "no phase in the name of [plain_name $inst]"
    continue
  }
  dict set tables $kind$phase $inst
}
set table_count [expr {$shared_resid ? [dict size $orientations] : 8}]
if {[dict size $tables] != $table_count} {
  lappend faults "[dict size $tables] tables, planned $table_count"
}

# COLUMN ORDER AND PIN CHANNELS
# The derivative's column is read from the south edge up: each pair's lower
# table, then its upper one, the south pair first, and the residual table last.
if {$shared_resid} {
  set order [lmap entry [lsort -integer -index 1 [lmap {name inst} $tables {
    list $name [[$inst getBBox] yMin]}]] {lindex $entry 0}]
  set pairs [lreverse [lmap {upper lower} $coef_pairs {list $lower $upper}]]
  set planned_order [concat {*}[lmap pair $pairs {lmap phase $pair {string cat coef $phase}}] resid]
  if {$order ne $planned_order} {
    lappend faults "tables from the south edge: $order, planned $planned_order"
  }
} else {
  set order [lmap entry [lsort -integer -decreasing -index 1 [lmap {name inst} $tables {
    list $name [[$inst getBBox] yMin]}]] {lindex $entry 0}]
  set planned_order [concat {*}[lmap phase $phase_top_to_bottom {list coef$phase resid$phase}]]
  if {$order ne $planned_order} {
    lappend faults "tables from the top: $order, planned $planned_order"
  }
}

# Cells of a channel that are neither its tables' wrapper cells nor its own
# spare groups.
proc channel_others {x1 y0 y1 owners band {x0 0}} {
  global block spare_group_pattern spare_prefix
  set others {}
  foreach cell [$block getInsts] {
    lassign [$cell getLocation] x y
    set master [$cell getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_|^sg13g2_antennanp$} [$master getName]]} {
      continue
    }
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set group [$cell getGroup]
      if {[regexp $spare_group_pattern [$cell getName] -> spare_group] && [string match ${band}_* $spare_group]} {
        continue
      }
      if {$group eq "NULL" || [$group getName] ni $owners || [string match ${spare_prefix}_* [$cell getName]]} {
        lappend others $cell
      }
    }
  }
  return $others
}

proc first_cell {cells} {
  set cell [lindex $cells 0]
  lassign [$cell getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "the first %s at %.2f %.2f um" [plain_name $cell] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The placement regions are dropped at the clock tree, so what stands in a
# channel can only be told apart on a placed layout that still has them.
set fenced [expr {[llength [$block getGroups]] > 0}]
if {!$fenced && $shared_resid} {
  puts "note: no placement regions in this layout, so channel contents and the LMS strip's cells are not checked"
} elseif {!$fenced} {
  puts "note: no placement regions in this layout, so channel contents are not checked"
}
set channel_height [expr {round($pin_channel * $dbu)}]
set floor [$core yMin]
set band_boxes [dict create]
set band_names [dict create south "south strip" resid "residual table's channel" strip "LMS strip"]
set density_boxes {}
if {!$shared_resid && [dict size $tables] == 8 && $order eq $planned_order} {
  set top [[[dict get $tables coef[lindex $phase_top_to_bottom 0]] getBBox] yMax]
  if {$top > [$core yMax] - $wave_band_rows * $row_height} {
    lappend faults "the first table reaches into the wave band"
  }
  set previous ""
  foreach phase $phase_top_to_bottom {
    set upper [[dict get $tables coef$phase] getBBox]
    set lower [[dict get $tables resid$phase] getBBox]
    if {[$upper yMin] - [$lower yMax] < $channel_height} {
      lappend faults [format "the channel of phase %d is %.2f um tall, planned %.2f um" $phase \
        [expr {([$upper yMin] - [$lower yMax]) / double($dbu)}] $pin_channel]
    }
    if {$previous ne "" && [$previous yMin] - [$upper yMax] < $halo_y} {
      lappend faults "the pair of phase $phase lies inside the keep-out of the pair above"
    }
    set previous $lower
    set channel_x1 [expr {[$upper xMax] + $halo_x}]
    dict set band_boxes channel$phase [list [$core xMin] [$lower yMax] $channel_x1 [$upper yMin]]
    dict set band_names channel$phase "pin channel of phase $phase"
    set others [channel_others $channel_x1 [$lower yMax] [$upper yMin] [list coef$phase resid$phase] channel$phase]
    if {[llength $others] && $fenced} {
      lappend faults "[llength $others] cells of other logic in the pin channel of phase $phase"
    }
  }
  if {$south_strip > 0} {
    dict set band_boxes south [list [$core xMin] [$core yMin] $channel_x1 [expr {[$previous yMin] - $halo_y}]]
  }
  if {[$previous yMin] - [$core yMin] < round($south_strip * $dbu)} {
    lappend faults [format "the south strip is %.2f um tall, planned %.2f um" \
      [expr {([$previous yMin] - [$core yMin]) / double($dbu)}] $south_strip]
  }
}

# The channel of each coefficient pair is named after its upper table. The
# residual table's channel ends at the LMS strip's floor: its region's on a
# placed layout, the planned one on a later layout.
set strip_south ""
if {$shared_resid && [dict size $tables] == $table_count && $order eq $planned_order} {
  set lowest [[dict get $tables [lindex $order 0]] getBBox]
  if {[$lowest yMin] != [$core yMin]} {
    lappend faults [format "the table column stands %.2f um above the core's south edge, planned on it" \
      [expr {([$lowest yMin] - [$core yMin]) / double($dbu)}]]
  }
  set previous ""
  foreach pair $pairs {
    lassign $pair lower_phase upper_phase
    set upper [[dict get $tables coef$upper_phase] getBBox]
    set lower [[dict get $tables coef$lower_phase] getBBox]
    set tables_name "coefficient tables $upper_phase and $lower_phase"
    if {[$upper yMin] - [$lower yMax] < $channel_height} {
      lappend faults [format "the channel of %s is %.2f um tall, planned %.2f um" $tables_name \
        [expr {([$upper yMin] - [$lower yMax]) / double($dbu)}] $pin_channel]
    }
    if {$previous ne "" && [$lower yMin] - [$previous yMax] < $halo_y} {
      lappend faults "the pair of $tables_name lies inside the keep-out of the pair below"
    }
    set previous $upper
    set channel_x1 [expr {[$upper xMax] + $halo_x}]
    dict set band_boxes channel$upper_phase [list [$core xMin] [$lower yMax] $channel_x1 [$upper yMin]]
    dict set band_names channel$upper_phase "pin channel of $tables_name"
    lappend density_boxes "channel of $tables_name" [list [$upper xMin] [$lower yMax] $channel_x1 [$upper yMin]]
    set others [channel_others $channel_x1 [$lower yMax] [$upper yMin] [list coef$upper_phase coef$lower_phase] \
      channel$upper_phase]
    if {[llength $others] && $fenced} {
      lappend faults "[llength $others] cells of other logic in the pin channel of $tables_name, [first_cell $others]"
    }
  }

  set resid [[dict get $tables resid] getBBox]
  if {[$resid yMin] - [$previous yMax] < $halo_y} {
    lappend faults "the residual table lies inside the keep-out of the pair below"
  }
  set strip_box [list [$core xMin] [strip_floor] [expr {[$resid xMax] + $halo_x}] [$core yMax]]
  set lms_region [$block findRegion lms]
  if {$fenced && $lms_region ne "NULL"} {
    set region_box [lindex [$lms_region getBoundaries] 0]
    set found [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
    if {$found ne $strip_box} {
      lappend faults "the LMS region is [lmap value $found {expr {$value / double($dbu)}}] um,\
        planned [lmap value $strip_box {expr {$value / double($dbu)}}] um"
    }
    set strip_box $found
  } elseif {$fenced} {
    lappend faults "no LMS region in this placed layout"
  }
  lassign $strip_box strip_x0 strip_south strip_x1 strip_north
  if {$strip_south - [$resid yMax] < round($resid_channel * $dbu)} {
    lappend faults [format "the residual table's channel is %.2f um tall, planned %.2f um" \
      [expr {($strip_south - [$resid yMax]) / double($dbu)}] $resid_channel]
  }
  if {$strip_south >= $strip_north} {
    lappend faults "the residual table's channel reaches the core's north edge, which leaves no LMS strip"
  }
  dict set band_boxes resid [list [$core xMin] [$resid yMax] [expr {[$resid xMax] + $halo_x}] $strip_south]
  dict set band_boxes strip $strip_box
  lappend density_boxes "residual table's channel" [list [$resid xMin] [$resid yMax] [expr {[$resid xMax] + $halo_x}] \
    $strip_south]
  set density_boxes [linsert $density_boxes 0 "LMS strip" $strip_box]
  # The west corridor ends at the top table, so the corner west of the
  # residual table's channel is open ground and not part of the channel.
  set others [channel_others [expr {[$resid xMax] + $halo_x}] [$resid yMax] $strip_south resid resid [$resid xMin]]
  if {[llength $others] && $fenced} {
    lappend faults "[llength $others] cells of other logic in the residual table's channel, [first_cell $others]"
  }

  # The LMS unit's own cells are matched by name, its region's members by group.
  if {$fenced} {
    set members 0
    set outside {}
    set strays {}
    foreach inst [$block getInsts] {
      set group [$inst getGroup]
      if {$group ne "NULL" && [$group getName] eq "lms"} {
        incr members
        set box [$inst getBBox]
        if {[$box xMin] < $strip_x0 || [$box yMin] < $strip_south || [$box xMax] > $strip_x1 ||
            [$box yMax] > $strip_north} {
          lappend outside [plain_name $inst]
        }
      } elseif {[regexp [dict get $region_patterns lms] [plain_name $inst]]} {
        lappend strays [plain_name $inst]
      }
    }
    puts [format "LMS strip: %.2f to %.2f um, %.2f to %.2f um, %d cells of its region" \
      [expr {$strip_x0 / double($dbu)}] [expr {$strip_x1 / double($dbu)}] [expr {$strip_south / double($dbu)}] \
      [expr {$strip_north / double($dbu)}] $members]
    if {[llength $outside]} {
      lappend faults "[lindex $outside 0] lies outside the LMS strip, [llength $outside] of its region's cells in all"
    }
    if {[llength $strays]} {
      lappend faults "[lindex $strays 0] of the LMS unit is in no LMS region, [llength $strays] cells in all"
    }
  }
}

# PORTS
# Revision B (CHECK_REVB=1) moves wave_out into its span at the east end of
# the north edge.
set revision_b [expr {[info exists ::env(CHECK_REVB)] && $::env(CHECK_REVB)}]
set edge_plan [list adc_* south corr_* north wave_in* west wave_out* [expr {$revision_b ? "north" : "east"}] \
  ref_* west sens_* west ring_* west clk south rst_n south scan_* south test_mode south]
set pin_layers [lsort -unique [list $pin_layer_ns $pin_layer_ew $west_pin_layer Metal4]]
set edge_layers [dict create south $pin_layer_ns north $pin_layer_ns east $pin_layer_ew west $west_pin_layer]

# Where the table column reaches the south or north core edge, no pin of that
# edge may stand over it.
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMin] + $row_height} {
      lappend covered south [$box xMin] [$box xMax]
    }
    if {[$box yMax] > [$core yMax] - $row_height} {
      lappend covered north [$box xMin] [$box xMax]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set planned ""
  foreach {pattern edge} $edge_plan {
    if {[string match $pattern $name]} {
      set planned $edge
      break
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend faults "$name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } else {
        set edge inside
      }
      if {$edge ne $planned} {
        lappend faults "$name is on the $edge edge, not on its planned edge ($planned): wrong edge"
      }
      set in_span [expr {$edge eq "north" && [$box xMax] > [$die xMax] - round($revb_north_span * $dbu)}]
      if {$in_span && !($revision_b && [string match wave_out* $name])} {
        lappend faults "$name lies in the revision B span of the north edge"
      }
      if {$revision_b && [string match wave_out* $name] && $edge eq "north" &&
          [$box xMin] < [$die xMax] - round($revb_north_span * $dbu)} {
        lappend faults "$name lies west of the revision B span of the north edge"
      }
      foreach {covered_edge x0 x1} $covered {
        if {$edge eq $covered_edge && [$box xMax] > $x0 && [$box xMin] < $x1} {
          lappend faults "$name stands on the $edge edge over the table column"
        }
      }
      if {$layer ni $pin_layers} {
        lappend faults "$name is on $layer"
      } elseif {$shared_resid && [dict exists $edge_layers $edge] && $layer ne [dict get $edge_layers $edge]} {
        lappend faults "$name is on $layer, planned [dict get $edge_layers $edge] on the $edge edge"
      }
      # The derivative's west ports enter beside the LMS strip and none
      # crosses the tables.
      if {$edge eq "west" && $strip_south ne "" && [$box yMin] < $strip_south} {
        lappend faults [format "%s stands on the west edge beside the table column at %.2f um, under the LMS\
          strip's floor at %.2f um" $name [expr {[$box yMin] / double($dbu)}] [expr {$strip_south / double($dbu)}]]
      }
    }
  }
}

# SCAN CHAINS
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
    if {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return ""
}

# Pins that a net reaches, also through buffers, inverters and hold delay cells that placement and repair may
# have put in.
proc reached_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1)$} [$master getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match ${spare_prefix}_* [$inst getName]]} {
    incr scan_flops
  }
}
set stitched 0
set domains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  while {1} {
    set next ""
    foreach iterm [reached_pins $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [llength $flops] > $scan_flops} {
      break
    }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  if {![llength $flops]} {
    lappend faults "scan chain $chain is empty"
    continue
  }
  set clocks [lsort -unique [lmap flop $flops {clock_port [$flop findITerm CLK]}]]
  if {[llength $clocks] != 1} {
    lappend faults "scan chain $chain mixes clock domains: $clocks"
  }
  lappend domains [lindex $clocks 0]
  set last [lindex $flops end]
  set name [plain_name $last]
  if {[regexp $scan_sync_pattern $name]} {
    set module [string range $name 0 [string last . $name]]
    foreach load [[[$last findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string first $module [plain_name [$load getInst]]] == 0} {
        lappend faults "scan chain $chain ends on the synchronizer first stage $name"
      }
    }
  }
  # The port buffer stands between the gate and scan_out.
  set gate [[[[$block findBTerm scan_out\[$chain\]] getNet] getFirstOutput] getInst]
  while {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$gate getMaster] getName]]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  set gated 0
  foreach iterm [reached_pins [[$last findITerm Q] getNet]] {
    if {[$iterm getInst] eq $gate} {
      set gated 1
    }
  }
  set enables [lmap iterm [reached_pins [[$block findBTerm $scan_enable_port] getNet]] {$iterm getInst}]
  if {!$gated || $gate ni $enables} {
    lappend faults "scan_out\[$chain\] is not the last flop of chain $chain gated by $scan_enable_port"
  }
  incr stitched [llength $flops]
}
if {$stitched != $scan_flops} {
  lappend faults "$stitched of $scan_flops scan flops are in a chain"
}
set clk_chains [llength [lsearch -all $domains clk]]
set ring_chains [llength [lsearch -all $domains ring_clk]]
if {$clk_chains != $scan_chain_count - 1 || $ring_chains != 1} {
  lappend faults "scan chains by clock: $clk_chains clk and $ring_chains ring_clk, planned 7 and 1"
}
puts "Scan chains: $scan_chain_count, $stitched flops ($clk_chains clk, $ring_chains ring_clk)"

# SPARE CELLS
# Groups are told apart by name. Each must be the planned group, fixed, tied
# by its own tie cells, with its outputs open. A spare flop's clock pin must
# reach clk through the tree, and its other inputs be tied in the group.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp $spare_group_pattern [$inst getName] -> group]} {
    dict lappend groups $group $inst
  } elseif {[string match ${spare_prefix}_* [$inst getName]]} {
    lappend faults "spare cell [plain_name $inst] belongs to no planned group"
  }
}
set spare_cells 0
set spare_flops 0
set centres {}
set grid_groups 0
set strip_groups 0
dict for {group insts} $groups {
  set logic {}
  set x0 [$core xMax]
  set y0 [$core yMax]
  set x1 [$core xMin]
  set y1 [$core yMin]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    incr spare_cells
    if {![$inst isFixed]} {
      lappend faults "spare cell [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    lappend logic $master
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend faults "spare cell output [$inst getName]/$pin drives a load"
        }
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
      if {$pin in $spare_clock_pins} {
        incr spare_flops
        if {$net eq "NULL"} {
          set found "open"
        } elseif {$driver_master in {sg13g2_tielo sg13g2_tiehi}} {
          set found "tied ([$net getName])"
        } else {
          set port [clock_port $iterm]
          set found "from [expr {$port eq "" ? "no port" : $port}]"
        }
        if {$found ne "from $spare_clock_net"} {
          lappend faults "spare flop [$inst getName] has its clock pin $found, not on the $spare_clock_net tree"
        }
        continue
      }
      set tie [expr {$pin in $spare_high_pins ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      if {$driver_master ne $tie || ![string match ${spare_prefix}_${group}_* [[$driver getInst] getName]]} {
        lappend faults "spare cell input [$inst getName]/$pin is not tied [expr {$tie eq "sg13g2_tiehi" ? "high" : "low"}] in its group"
      }
    }
  }
  if {[regexp {^\d+_\d+$} $group]} {
    set planned $spare_masters
    incr grid_groups
  } else {
    set planned $west_spare_masters
    set band [regsub {_\d+$} $group {}]
    if {[regexp {^strip\d+_\d+$} $group]} {
      set planned $spare_masters
      set band strip
      incr strip_groups
    }
    if {![dict exists $band_boxes $band]} {
      lappend faults "spare group $group has no [expr {$shared_resid ? "channel or LMS strip" : "pin channel or south strip"}]\
        to lie in"
    } else {
      lassign [dict get $band_boxes $band] band_x0 band_y0 band_x1 band_y1
      if {$x0 < $band_x0 || $y0 < $band_y0 || $x1 > $band_x1 || $y1 > $band_y1} {
        lappend faults "spare group $group lies outside its\
          [expr {[string match channel* $band] ? "pin channel" : [dict get $band_names $band]}]"
      }
    }
  }
  if {[lsort $logic] ne [lsort $planned]} {
    lappend faults "spare group $group holds [lsort $logic], planned [lsort $planned]"
  }
  lappend centres [list $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
foreach band [dict keys $band_boxes] {
  set pattern [expr {$band eq "strip" ? "^strip\\d+_\\d+$" : "^${band}_\\d+$"}]
  if {![llength [lsearch -all -regexp [dict keys $groups] $pattern]]} {
    lappend faults "no spare group in the [dict get $band_names $band]"
  }
}

# Every register must have a group within the reach: east of the SRAM column
# (the lanes, LMS, interpolator and the cells at the channel mouths), in the
# pin channels (table wrappers) and in the south strip (ring node). The
# derivative with one residual table has the residual table's channel and the
# LMS strip in place of the south strip.
set column_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}
set areas [expr {$south_strip > 0 ? {east channels south} : {east channels}}]
if {$shared_resid} {
  set areas {east channels resid strip}
}
set beside {}
foreach area $areas {
  dict set farthest $area 0
  dict set farthest_name $area ""
  dict set served $area 0
}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
    set nearest [expr {min($nearest, $distance)}]
  }
  set area east
  if {$x < $column_east} {
    set area [expr {$shared_resid ? "column" : "south"}]
    dict for {band band_box} $band_boxes {
      if {$band ne "south" && $y >= [lindex $band_box 1] && $y < [lindex $band_box 3]} {
        set area [expr {$band in {resid strip} ? $band : "channels"}]
      }
    }
  }
  if {$area eq "column"} {
    lappend beside [plain_name $inst]
    set area channels
  }
  dict incr served $area
  if {$nearest > [dict get $farthest $area]} {
    dict set farthest $area $nearest
    dict set farthest_name $area [plain_name $inst]
  }
}
puts [format "Spare cells: %d in %d groups (%d east of the column, %d west of it), %d spare flops" \
  $spare_cells [dict size $groups] $grid_groups [expr {[dict size $groups] - $grid_groups}] $spare_flops]
set labels {east "east of the column" channels "in the pin channels" south "in the south strip"
  resid "in the residual table's channel" strip "in the LMS strip"}
foreach area $areas {
  set label [dict get $labels $area]
  puts [format "Registers %s: %d, the farthest %.1f um from a group (%s)" $label [dict get $served $area] \
    [expr {[dict get $farthest $area] / double($dbu)}] [dict get $farthest_name $area]]
  if {[dict get $farthest $area] > round($spare_reach * $dbu)} {
    lappend faults [format "spare cells: register %s is %.1f um from the nearest group, reach %.1f um" \
      [dict get $farthest_name $area] [expr {[dict get $farthest $area] / double($dbu)}] $spare_reach]
  }
}
set served_width [expr {[$core xMax] - $column_east - round($macro_halo_x * $dbu)}]
set planned_groups [expr {int(ceil($served_width / ($spare_pitch * $dbu))) * int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
if {$grid_groups != $planned_groups} {
  lappend faults "spare groups east of the column: $grid_groups, planned $planned_groups"
}
if {[llength $beside]} {
  lappend faults "[llength $beside] registers stand beside the table column in no channel, the first [lindex $beside 0]"
}
if {[dict exists $band_boxes strip]} {
  lassign [dict get $band_boxes strip] x0 y0 x1 y1
  set planned_strip [expr {int(ceil(($x1 - $x0) / ($spare_pitch * $dbu))) * int(ceil(($y1 - $y0) / ($spare_pitch * $dbu)))}]
  if {$strip_groups != $planned_strip} {
    lappend faults "spare groups in the LMS strip: $strip_groups, planned $planned_strip"
  }
}

# LOCAL DENSITY
# For information only: standard cells without fill and decap over each part
# of the derivative's logic area, parts of cells outside it left out.
if {[llength $density_boxes]} {
  set density_boxes [linsert $density_boxes 2 "east of the column" \
    [list [expr {$column_east + round($macro_halo_x * $dbu)}] [$core yMin] [$core xMax] [$core yMax]]]
  set covered_area [dict create]
  foreach {part box} $density_boxes {
    dict set covered_area $part 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      continue
    }
    set cell [$inst getBBox]
    foreach {part box} $density_boxes {
      lassign $box x0 y0 x1 y1
      set width [expr {min($x1, [$cell xMax]) - max($x0, [$cell xMin])}]
      set height [expr {min($y1, [$cell yMax]) - max($y0, [$cell yMin])}]
      if {$width > 0 && $height > 0} {
        dict set covered_area $part [expr {[dict get $covered_area $part] + double($width) * $height}]
      }
    }
  }
  foreach {part box} $density_boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts [format "Local density, %s: %.1f%% of %.0f um2 (%.2f %.2f %.2f %.2f um)" $part \
      [expr {100.0 * [dict get $covered_area $part] / $area}] [expr {$area / ($dbu * $dbu)}] \
      {*}[lmap value $box {expr {$value / double($dbu)}}]]
  }
}
if {![dict size $groups]} {
  lappend faults "no spare cells"
}

# ROUTING LAYERS
set top_level [[$tech findLayer Metal5] getRoutingLevel]
foreach layer [list $min_signal_layer $max_signal_layer] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend faults "signal routing reaches $layer, above Metal5"
  }
}

if {[llength $faults]} {
  puts "Floorplan check failed:\n  [join $faults "\n  "]"
  exit 1
}
puts "Floorplan check passed"
