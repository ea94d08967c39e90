proc sram_plan {} {
  global coef_master resid_master macro_phase_regex phase_top_to_bottom
  global wave_band_rows pin_channel channel_from_table_top south_strip macro_halo_y west_corridor
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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
  global coef_master resid_master macro_phase_regex macro_halo_x
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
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
