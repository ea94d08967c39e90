# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset $tm1_strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ROW END FEEDS
# The rows east of the table column start just east of a VDD strap, and all rows end about 72 um east of the
# last one, so both ends of their VDD rails were fed from one side. A VDD strap over each end gives the rails
# there via stacks of their own.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set strap_width [expr {round($tm1_strap_width * $dbu)}]
set tm1_spacing [[[ord::get_db_tech] findLayer TopMetal1] getSpacing]
# The generator silently drops a strap whose spacing halo touches that of another strap, so a feed keeps a
# little more than twice the TopMetal1 spacing from its neighbours. From the die edge it keeps the spacing.
set clearance [expr {2 * $tm1_spacing + [[ord::get_db_tech] getManufacturingGrid]}]

set column_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $coef_master $resid_master]} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}
set rows_west [$core xMax]
set rows_east [$core xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $column_east} {
    set rows_west [expr {min($rows_west, [$box xMin])}]
  }
  set rows_east [expr {max($rows_east, [$box xMax])}]
}

set straps {}
set half_pitch [expr {round($tm1_strap_pitch * $dbu) / 2}]
set center [expr {[$core xMin] + round($tm1_strap_offset * $dbu)}]
while {$center + $strap_width / 2 <= [$core xMax]} {
  lappend straps [expr {$center - $strap_width / 2}] [expr {$center + $strap_width / 2}]
  incr center $half_pitch
}

set west_feed $rows_west
foreach {x0 x1} $straps {
  if {$x0 < $west_feed + $strap_width + $clearance && $west_feed < $x1 + $clearance} {
    set west_feed [expr {$x1 + $clearance}]
  }
}
# The generator wants the strap's offset plus a whole strap width inside the core, so the east strap ends half a
# width short of the rows' east end.
set east_feed [expr {min($rows_east - $strap_width / 2, [$die xMax] - $tm1_spacing) - $strap_width}]
foreach {x1 x0} [lreverse $straps] {
  if {$x0 < $east_feed + $strap_width + $clearance && $east_feed < $x1 + $clearance} {
    set east_feed [expr {$x0 - $clearance - $strap_width}]
  }
}
if {$west_feed + $strap_width > $rows_east || $east_feed < $rows_west} {
  error "row end feeds at [expr {$west_feed / double($dbu)}] and [expr {$east_feed / double($dbu)}] um miss the rows"
}

foreach feed [list $west_feed $east_feed] {
  set feed_offset [expr {($feed + $strap_width / 2 - [$core xMin]) / double($dbu)}]
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -offset $feed_offset -number_of_straps 1 -nets VDD -extend_to_boundary
  puts "VDD feed strap at x [expr {$feed / double($dbu)}] to [expr {($feed + $strap_width) / double($dbu)}] um"
}

# The Metal5 straps run parallel to the rails, so they get a grid of their own. In the rails' grid the
# generator looks for a crossing layer right above the rails and stops on unconnected channels.
define_pdn_grid -name strap_grid -voltage_domains CORE
add_pdn_stripe -grid strap_grid -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset $m5_strap_offset -extend_to_boundary
add_pdn_connect -grid strap_grid -layers {Metal5 TopMetal1}

# TABLE GRID
define_pdn_grid -name table_grid -macro -cells [lsort -unique [list $coef_master $resid_master]] -grid_over_boundary
add_pdn_stripe -grid table_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid table_grid -layers {Metal4 Metal5}
add_pdn_connect -grid table_grid -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECK
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 4]"
}
foreach feed [list $west_feed $east_feed] {
  set found 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box xMin] == $feed && [[$box getTechLayer] getName] eq "TopMetal1"} {
        set found 1
      }
    }
  }
  if {!$found} {
    error "no VDD feed strap at x [expr {$feed / double($dbu)}] um"
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
