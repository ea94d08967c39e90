set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SERVED AREA
# The grid spans the free strip at the channel mouths, the interpolator, the
# LMS and the lanes, that is everything east of the SRAM column and its halo.
set column_east [$core xMin]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_east [expr {max($column_east, [$box xMax])}]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set west [expr {$column_east + round($macro_halo_x * $dbu)}]
set east [$core xMax]
set south [$core yMin]
set north [$core yMax]
set columns [expr {int(ceil(($east - $west) / ($spare_pitch * $dbu)))}]
set rows [expr {int(ceil(($north - $south) / ($spare_pitch * $dbu)))}]
set pitch_x [expr {($east - $west) / double($columns)}]
set pitch_y [expr {($north - $south) / double($rows)}]

# GROUP
set masters {}
set group_width 0
foreach name $spare_masters {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell master $name is not in the library"
  }
  lappend masters $master
  incr group_width [$master getWidth]
}
set low_loads 0
set high_loads 0
foreach master $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getName] in $spare_high_pins} {
      incr high_loads
    } else {
      incr low_loads
    }
  }
}
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set low_ties [expr {int(ceil($low_loads / double($spare_tie_fanout)))}]
set high_ties [expr {int(ceil($high_loads / double($spare_tie_fanout)))}]
if {$high_ties > 1} {
  error "spare group has $high_loads inputs tied high, more than one tie cell serves"
}
incr group_width [expr {$low_ties * [$tie_low getWidth] + $high_ties * [$tie_high getWidth]}]

proc output_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "[$master getName] has no output"
}

proc overlaps {box obstacles} {
  lassign $box x0 y0 x1 y1
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# PLACEMENT
# Each group sits in the row through its grid point, centred on it, as fixed
# cells that placement and repair leave alone. The ties serve the group only.
set core_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set spare_cells 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set centre_x [expr {round($west + ($column + 0.5) * $pitch_x)}]
    set centre_y [expr {round($south + ($row + 0.5) * $pitch_y)}]
    set site_row ""
    foreach core_row $core_rows {
      set box [$core_row getBBox]
      if {[$box yMin] <= $centre_y && $centre_y < [$box yMax]} {
        set site_row $core_row
        break
      }
    }
    if {$site_row eq ""} {
      error "no row at spare grid point $column,$row"
    }
    set row_box [$site_row getBBox]
    set site_width [[$site_row getSite] getWidth]
    set x [expr {[$row_box xMin] + round(($centre_x - $group_width / 2.0 - [$row_box xMin]) / double($site_width)) * $site_width}]
    set y [$row_box yMin]
    set group_box [list $x $y [expr {$x + $group_width}] [$row_box yMax]]
    if {[overlaps $group_box $obstacles]} {
      error "spare group $column,$row at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um overlaps a macro or blockage"
    }
    set prefix ${spare_prefix}_${column}_${row}

    set ties {}
    for {set index 0} {$index < $low_ties} {incr index} {
      set tie [odb::dbInst_create $block $tie_low ${prefix}_tielo_$index]
      set net [odb::dbNet_create $block ${prefix}_low_$index]
      [$tie findITerm [output_mterm $tie_low]] connect $net
      lappend ties $tie
    }
    if {$high_ties} {
      set high [odb::dbInst_create $block $tie_high ${prefix}_tiehi_0]
      set high_net [odb::dbNet_create $block ${prefix}_high_0]
      [$high findITerm [output_mterm $tie_high]] connect $high_net
      lappend ties $high
    }

    set cells {}
    set counts [dict create]
    set load 0
    foreach master $masters {
      set kind [regsub {^sg13g2_([a-z0-9]+?)(_[0-9]+)?$} [$master getName] {\1}]
      set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$number + 1}]
      set cell [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      foreach iterm [$cell getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$mterm getName] in $spare_high_pins} {
          $iterm connect $high_net
        } else {
          $iterm connect [$block findNet ${prefix}_low_[expr {$load / $spare_tie_fanout}]]
          incr load
        }
      }
      lappend cells $cell
    }

    set orient [$site_row getOrient]
    foreach inst [concat $cells $ties] {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr x [[$inst getMaster] getWidth]
      incr spare_cells
    }
    foreach tie $ties {
      [[$tie findITerm [output_mterm [$tie getMaster]]] getNet] setDoNotTouch 1
    }
  }
}
puts [format "Spare cells: %d groups of %d cells on a %d x %d grid, pitch %.2f x %.2f um, %d cells" \
  [expr {$columns * $rows}] [expr {$spare_cells / ($columns * $rows)}] $columns $rows \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $spare_cells]
