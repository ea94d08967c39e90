proc sram_plan {} {
  global coef_master resid_master macro_phase_regex phase_top_to_bottom
  global wave_band_rows pin_channel south_strip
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

  # STACK THE TABLES FROM THE TOP
  # Every table faces down onto a pin channel of its own, so the channels never
  # share a mouth.
  set x [$core xMin]
  set y0 [$core yMin]
  set cursor [expr {[$core yMax] - $wave_band_rows * $row_height}]
  set plan [dict create]
  foreach phase $phase_top_to_bottom {
    foreach kind {coef resid} {
      set inst [dict get $tables $kind$phase]
      set y [expr {$cursor - [[$inst getMaster] getHeight]}]
      set y [expr {$y0 + (($y - $y0) / $row_height) * $row_height}]
      dict set plan [$inst getName] [list $x $y R0]
      set cursor [expr {$y - round($pin_channel * $dbu)}]
    }
  }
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

# Pin channel under each table, down to the next table. The lowest one ends on
# the row boundary one channel height down.
proc pin_channels {} {
  global coef_master resid_master macro_phase_regex pin_channel macro_halo_x
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tables {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in [list $coef_master $resid_master] && [regexp $macro_phase_regex [$inst getName] -> phase]} {
      set kind [expr {$master eq $coef_master ? "coef" : "resid"}]
      lappend tables [list $kind$phase [$inst getBBox]]
    }
  }
  set channels [dict create]
  foreach table $tables {
    lassign $table name box
    set bottom [expr {[$box yMin] - round($pin_channel * $dbu)}]
    set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / $row_height) * $row_height}]
    set below {}
    foreach other $tables {
      set other_box [lindex $other 1]
      if {[$other_box yMax] <= [$box yMin]} {
        lappend below [$other_box yMax]
      }
    }
    if {[llength $below]} {
      set bottom [tcl::mathfunc::max {*}$below]
    }
    dict set channels $name [list [$core xMin] $bottom [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [$box yMin]]
  }
  return $channels
}
