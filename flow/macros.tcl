# Key of a table instance: coef or resid and its phase, or resid alone for a
# residual table that holds every phase. Empty for any other instance.
proc table_key {inst} {
  global coef_master resid_master macro_phase_regex resid_table_pattern
  set master [[$inst getMaster] getName]
  if {$master ni [list $coef_master $resid_master]} {
    return ""
  }
  if {$resid_table_pattern ne "" && [regexp $resid_table_pattern [$inst getName]]} {
    return resid
  }
  if {![regexp $macro_phase_regex [$inst getName] -> phase]} {
    error "no phase in the name of table [$inst getName]"
  }
  return [expr {$master eq $coef_master ? "coef" : "resid"}]$phase
}

proc sram_plan {} {
  global coef_master resid_master macro_phase_regex phase_top_to_bottom resid_table_pattern
  global wave_band_rows pin_channel channel_from_table_top south_strip macro_halo_y west_corridor
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  if {$resid_table_pattern ne ""} {
    return [single_table_plan]
  }

  # FIND THE TABLES
  set tables [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $coef_master} {
      set kind coef
    } elseif {$master eq $resid_master} {
      set kind resid
    } else {
      continue
    }
    if {![regexp $macro_phase_regex [$inst getName] -> phase]} {
      error "no phase in the name of table [$inst getName]"
    }
    if {[dict exists $tables $kind$phase]} {
      error "two ${kind} tables of phase $phase: [$inst getName], [[dict get $tables $kind$phase] getName]"
    }
    dict set tables $kind$phase $inst
  }
  if {[dict size $tables] != 8} {
    error "expected eight tables, found [dict size $tables]: [dict keys $tables]"
  }

  # STACK THE PAIRS FROM THE TOP
  # The two tables of a phase face each other across one pin channel: the
  # coefficient table above it with its pins down, the residual table below it
  # mirrored with its pins up. Pairs stand back to back one keep-out apart.
  # A corridor kept free west of the column carries the write buses, whose bits
  # line up under the same pin in every channel, from one channel to the next.
  set x [expr {[$core xMin] + round($west_corridor * $dbu)}]
  set y0 [$core yMin]
  set gap [expr {round($macro_halo_y * $dbu)}]
  set cursor [expr {[$core yMax] - $wave_band_rows * $row_height}]
  set plan [dict create]
  foreach phase $phase_top_to_bottom {
    set coef [dict get $tables coef$phase]
    set resid [dict get $tables resid$phase]
    set y [expr {$cursor - [[$coef getMaster] getHeight]}]
    set y [expr {$y0 + (($y - $y0) / $row_height) * $row_height}]
    dict set plan [$coef getName] [list $x $y R0]
    if {$channel_from_table_top} {
      # The channel is measured from the residual table's top, which then
      # needs no whole row of its own.
      set y [expr {$y - round($pin_channel * $dbu) - [[$resid getMaster] getHeight]}]
    } else {
      set floor [expr {$y - round($pin_channel * $dbu)}]
      set floor [expr {$y0 + (($floor - $y0) / $row_height) * $row_height}]
      set y [expr {$floor - [[$resid getMaster] getHeight]}]
    }
    set y [expr {$y0 + (($y - $y0) / $row_height) * $row_height}]
    dict set plan [$resid getName] [list $x $y MX]
    set cursor [expr {$y - $gap}]
  }
  set cursor [expr {$cursor + $gap}]
  if {$cursor - $y0 < round($south_strip * $dbu)} {
    error "the table column leaves [expr {($cursor - $y0) / double($dbu)}] um for the south strip"
  }
  return $plan
}

# COLUMN WITH ONE RESIDUAL TABLE
# The column stands on the core's south edge and is stacked upwards: two pairs
# of coefficient tables, each facing its partner across one pin channel (the
# lower table mirrored with its pins up, the upper one with its pins down),
# then the residual table, mirrored with its pins up, and its own channel
# above it. The rest of the west side, north of that channel, is the LMS
# strip.
proc single_table_plan {} {
  global coef_pairs pin_channel macro_halo_y west_corridor resid_channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tables [dict create]
  foreach inst [$block getInsts] {
    set key [table_key $inst]
    if {$key eq ""} {
      continue
    }
    if {[dict exists $tables $key]} {
      error "two tables $key: [$inst getName], [[dict get $tables $key] getName]"
    }
    dict set tables $key $inst
  }
  if {[lsort [dict keys $tables]] ne {coef0 coef1 coef2 coef3 resid}} {
    error "expected four coefficient tables and one residual table, found [dict keys $tables]"
  }

  set x [expr {[$core xMin] + round($west_corridor * $dbu)}]
  set y0 [$core yMin]
  set gap [expr {round($macro_halo_y * $dbu)}]
  set plan [dict create]
  set cursor $y0
  set pairs {}
  foreach {upper lower} $coef_pairs {
    set pairs [linsert $pairs 0 [list $upper $lower]]
  }
  foreach pair $pairs {
    lassign $pair upper lower
    set lower_inst [dict get $tables coef$lower]
    set upper_inst [dict get $tables coef$upper]
    set y [row_above $cursor]
    dict set plan [$lower_inst getName] [list $x $y MX]
    set y [row_above [expr {$y + [[$lower_inst getMaster] getHeight] + round($pin_channel * $dbu)}]]
    dict set plan [$upper_inst getName] [list $x $y R0]
    set cursor [expr {$y + [[$upper_inst getMaster] getHeight] + $gap}]
  }
  set resid [dict get $tables resid]
  set y [row_above $cursor]
  dict set plan [$resid getName] [list $x $y MX]
  set strip_floor [row_above [expr {$y + [[$resid getMaster] getHeight] + round($resid_channel * $dbu)}]]
  if {$strip_floor >= [$core yMax]} {
    error "the table column reaches [expr {$strip_floor / double($dbu)}] um, over the core's top"
  }
  return $plan
}

# First row boundary at or above a height.
proc row_above {y} {
  set block [ord::get_db_block]
  set y0 [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  return [expr {$y0 + (($y - $y0 + $row_height - 1) / $row_height) * $row_height}]
}

# Floor of the LMS strip: the row boundary over the residual table's channel.
proc strip_floor {} {
  global resid_channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[table_key $inst] eq "resid"} {
      return [row_above [expr {[[$inst getBBox] yMax] + round($resid_channel * $dbu)}]]
    }
  }
  error "no residual table"
}

proc place_srams {} {
  set block [ord::get_db_block]
  dict for {name place} [sram_plan] {
    lassign $place x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

proc check_srams {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set faults {}
  set boxes {}
  dict for {name place} [sram_plan] {
    lassign $place x y orient
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set location [$inst getLocation]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ne $orient} {
      lappend faults "$name is [$inst getOrient], planned $orient"
    }
    if {[lindex $location 0] != $x || [lindex $location 1] != $y} {
      lappend faults "$name is at $location, planned $x $y"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "$name is off the grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "illegal tables:\n  [join $faults "\n  "]"
  }
  puts "Tables placed as planned: [dict size [sram_plan]]"
}

# Pin channels. The channel of a pair is split on a row boundary near its
# middle: the upper part belongs to the coefficient table's wrapper, the lower
# part to the residual table's.
proc pin_channels {} {
  global coef_master resid_master macro_phase_regex macro_halo_x resid_table_pattern coef_pairs
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  if {$resid_table_pattern ne ""} {
    # Each coefficient pair's channel is split as in the mainline, upper part
    # to the upper table. The residual table has its channel to itself.
    set tables [dict create]
    foreach inst [$block getInsts] {
      set key [table_key $inst]
      if {$key ne ""} {
        dict set tables $key [$inst getBBox]
      }
    }
    set channels [dict create]
    foreach {upper lower} $coef_pairs {
      set upper_box [dict get $tables coef$upper]
      set lower_box [dict get $tables coef$lower]
      set middle [expr {([$upper_box yMin] + [$lower_box yMax]) / 2}]
      set middle [expr {[$core yMin] + (($middle - [$core yMin]) / $row_height) * $row_height}]
      set x1 [expr {[$upper_box xMax] + round($macro_halo_x * $dbu)}]
      dict set channels coef$upper [list [$upper_box xMin] $middle $x1 [$upper_box yMin]]
      dict set channels coef$lower [list [$lower_box xMin] [$lower_box yMax] $x1 $middle]
    }
    set resid_box [dict get $tables resid]
    dict set channels resid [list [$resid_box xMin] [$resid_box yMax] \
      [expr {[$resid_box xMax] + round($macro_halo_x * $dbu)}] [strip_floor]]
    return $channels
  }
  set tables [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in [list $coef_master $resid_master] && [regexp $macro_phase_regex [$inst getName] -> phase]} {
      dict set tables [expr {$master eq $coef_master ? "coef" : "resid"}]$phase [$inst getBBox]
    }
  }
  set channels [dict create]
  foreach name [lsort [dict keys $tables]] {
    if {![string match coef* $name]} {
      continue
    }
    set phase [string range $name 4 end]
    set upper [dict get $tables coef$phase]
    set lower [dict get $tables resid$phase]
    set middle [expr {([$upper yMin] + [$lower yMax]) / 2}]
    set middle [expr {[$core yMin] + (($middle - [$core yMin]) / $row_height) * $row_height}]
    set x1 [expr {[$upper xMax] + round($macro_halo_x * $dbu)}]
    dict set channels coef$phase [list [$upper xMin] $middle $x1 [$upper yMin]]
    dict set channels resid$phase [list [$lower xMin] [$lower yMax] $x1 $middle]
  }
  return $channels
}
