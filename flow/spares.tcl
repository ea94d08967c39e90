set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round($spare_reach * $dbu)}]

# SERVED AREA
# The grid spans the free strip at the channel mouths, the interpolator, the
# LMS and the lanes, that is everything east of the SRAM column and its halo.
set column_east [$core xMin]
set column_south [$core yMax]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_east [expr {max($column_east, [$box xMax])}]
    set column_south [expr {min($column_south, [$box yMin])}]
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

set clock_net [$block findNet $spare_clock_net]
if {$clock_net eq "NULL"} {
  error "no clock net $spare_clock_net for the spare flops"
}
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]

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

# GROUP
# A group is one run of fixed cells in the row through its centre point,
# centred on it, with tie cells that serve the group only. Inputs go to the
# low ties in turn, so that a fix taking most of the group still leaves each
# tie a load. Gates and ties are don't-touch. The flops are not, because the
# tree builder stops on a don't-touch sink, and their clock pins join the
# clock net now, so that the tree takes them as sinks.
proc spare_group {prefix names centre_x centre_y} {
  global block db dbu obstacles tie_low tie_high clock_net
  global spare_high_pins spare_clock_pins spare_tie_fanout
  set masters {}
  set width 0
  set low_loads 0
  set high_loads 0
  foreach name $names {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare cell master $name is not in the library"
    }
    lappend masters $master
    incr width [$master getWidth]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] in $spare_clock_pins} {
        continue
      }
      if {[$mterm getName] in $spare_high_pins} {
        incr high_loads
      } else {
        incr low_loads
      }
    }
  }
  set low_ties [expr {int(ceil($low_loads / double($spare_tie_fanout)))}]
  set high_ties [expr {int(ceil($high_loads / double($spare_tie_fanout)))}]
  incr width [expr {$low_ties * [$tie_low getWidth] + $high_ties * [$tie_high getWidth]}]

  set site_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $centre_y && $centre_y < [$box yMax] && [$box xMin] <= $centre_x && $centre_x < [$box xMax]} {
      set site_row $row
      break
    }
  }
  if {$site_row eq ""} {
    error "no row at the centre of spare group $prefix"
  }
  set row_box [$site_row getBBox]
  set site_width [[$site_row getSite] getWidth]
  set x [expr {[$row_box xMin] + round(($centre_x - $width / 2.0 - [$row_box xMin]) / double($site_width)) * $site_width}]
  set y [$row_box yMin]
  set group_box [list $x $y [expr {$x + $width}] [$row_box yMax]]
  if {[overlaps $group_box $obstacles] || $x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
    error "spare group $prefix at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um leaves its row or overlaps a macro or blockage"
  }

  set ties {}
  set low_nets {}
  for {set index 0} {$index < $low_ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_low ${prefix}_tielo_$index]
    set net [odb::dbNet_create $block ${prefix}_low_$index]
    [$tie findITerm [output_mterm $tie_low]] connect $net
    lappend ties $tie
    lappend low_nets $net
  }
  for {set index 0} {$index < $high_ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_high ${prefix}_tiehi_$index]
    set high_net [odb::dbNet_create $block ${prefix}_high_$index]
    [$tie findITerm [output_mterm $tie_high]] connect $high_net
    lappend ties $tie
  }

  set cells {}
  set flops {}
  set counts [dict create]
  set load 0
  foreach master $masters {
    set kind [regsub {^sg13g2_([a-z0-9]+?)(_[0-9]+)?$} [$master getName] {\1}]
    set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$number + 1}]
    set cell [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
    foreach iterm [$cell getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getName] in $spare_clock_pins} {
        $iterm connect $clock_net
        lappend flops $cell
      } elseif {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      } elseif {[$mterm getName] in $spare_high_pins} {
        $iterm connect $high_net
      } else {
        $iterm connect [lindex $low_nets [expr {$load % $low_ties}]]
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
    if {$inst ni $flops} {
      $inst setDoNotTouch 1
    }
    incr x [[$inst getMaster] getWidth]
  }
  foreach tie $ties {
    [[$tie findITerm [output_mterm [$tie getMaster]]] getNet] setDoNotTouch 1
  }
  return [llength [concat $cells $ties]]
}

# GRID EAST OF THE COLUMN
set grid_cells 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set centre_x [expr {round($west + ($column + 0.5) * $pitch_x)}]
    set centre_y [expr {round($south + ($row + 0.5) * $pitch_y)}]
    incr grid_cells [spare_group ${spare_prefix}_${column}_${row} $spare_masters $centre_x $centre_y]
  }
}
puts [format "Spare cells: %d groups of %d cells on a %d x %d grid, pitch %.2f x %.2f um" \
  [expr {$columns * $rows}] [expr {$grid_cells / ($columns * $rows)}] $columns $rows \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# ROWS WEST OF THE COLUMN
# Each pin channel gets a row of small groups on its split line, in the
# lowest row of the coefficient part, and the south strip one in its middle
# row. A band takes the fewest groups that keep every point of it within the
# reach of a group centre.
set bands {}
if {$resid_table_pattern ne ""} {
  # One band for each coefficient pair's channel, on its split line, and one
  # in the middle row of the residual table's channel.
  set channels [pin_channels]
  foreach {upper lower} $coef_pairs {
    set upper_box [dict get $channels coef$upper]
    set lower_box [dict get $channels coef$lower]
    lappend bands channel$upper [list [lindex $upper_box 0] [lindex $lower_box 1] [lindex $upper_box 2] \
      [lindex $upper_box 3]] [expr {[lindex $upper_box 1] + $row_height / 2}]
  }
  lassign [dict get $channels resid] x0 y0 x1 y1
  lappend bands resid [list $x0 $y0 $x1 $y1] [expr {$y0 + (($y1 - $y0) / $row_height / 2) * $row_height + $row_height / 2}]
}
dict for {name box} [expr {$resid_table_pattern ne "" ? {} : [pin_channels]}] {
  if {[string match coef* $name]} {
    regexp {[0-9]+$} $name phase
    set resid [dict get [pin_channels] resid$phase]
    lappend bands channel$phase [list [lindex $box 0] [lindex $resid 1] [lindex $box 2] [lindex $box 3]] \
      [expr {[lindex $box 1] + $row_height / 2}]
  }
}
if {$south_strip > 0} {
  set strip_north [expr {$column_south - round($macro_halo_y * $dbu)}]
  set strip_rows [expr {($strip_north - $south) / $row_height}]
  lappend bands south [list [$core xMin] $south $west $strip_north] \
    [expr {$south + ($strip_rows / 2) * $row_height + $row_height / 2}]
}
# GRID OVER THE COLUMN
# An LMS strip gets a grid of its own, in the groups of the west side.
set west_cells 0
set west_groups 0
if {$lms_strip} {
  set strip_south [strip_floor]
  set strip_columns [expr {int(ceil(($west - [$core xMin]) / ($spare_pitch * $dbu)))}]
  set strip_rows [expr {int(ceil(($north - $strip_south) / ($spare_pitch * $dbu)))}]
  set strip_pitch_x [expr {($west - [$core xMin]) / double($strip_columns)}]
  set strip_pitch_y [expr {($north - $strip_south) / double($strip_rows)}]
  for {set column 0} {$column < $strip_columns} {incr column} {
    for {set row 0} {$row < $strip_rows} {incr row} {
      set centre_x [expr {round([$core xMin] + ($column + 0.5) * $strip_pitch_x)}]
      set centre_y [expr {round($strip_south + ($row + 0.5) * $strip_pitch_y)}]
      incr west_cells [spare_group ${spare_prefix}_strip${column}_${row} $spare_masters $centre_x $centre_y]
      incr west_groups
    }
  }
  puts [format "Spare cells: LMS strip, %d x %d groups at a pitch of %.2f x %.2f um" $strip_columns $strip_rows \
    [expr {$strip_pitch_x / $dbu}] [expr {$strip_pitch_y / $dbu}]]
}
foreach {band box centre_y} $bands {
  lassign $box x0 y0 x1 y1
  set half_span [expr {$reach - max($y1 - $centre_y, $centre_y - $y0)}]
  set count [expr {int(ceil(($x1 - $x0) / (2.0 * $half_span)))}]
  set pitch [expr {($x1 - $x0) / double($count)}]
  for {set index 0} {$index < $count} {incr index} {
    set centre_x [expr {round($x0 + ($index + 0.5) * $pitch)}]
    incr west_cells [spare_group ${spare_prefix}_${band}_$index $west_spare_masters $centre_x $centre_y]
    incr west_groups
  }
  puts [format "Spare cells: %s, %d groups at a pitch of %.2f um" $band $count [expr {$pitch / $dbu}]]
}
puts [format "Spare cells: %d groups of %d cells west of the column, %d cells in all" $west_groups \
  [expr {$west_cells / $west_groups}] [expr {$grid_cells + $west_cells}]]
