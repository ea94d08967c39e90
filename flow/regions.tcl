set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set step [expr {round($region_step * $dbu)}]

# MEMBERS
set owner [dict create]
set area [dict create]
foreach {region pattern} $region_patterns {
  dict set area $region 0
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {region pattern} $region_patterns {
    if {[regexp $pattern $name]} {
      dict set owner $inst $region
      break
    }
  }
}

# Logic cells carry no module name, so each region also takes the unnamed fan-in of its members.
set front [dict keys $owner]
while {[llength $front]} {
  set next {}
  foreach inst $front {
    set region [dict get $owner $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK GATE SCE SCD RESET_B}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set source [[$net getFirstOutput] getInst]
      if {[dict exists $owner $source] || [[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
        continue
      }
      dict set owner $source $region
      lappend next $source
    }
  }
  set front $next
}
set members [dict create]
dict for {inst region} $owner {
  dict lappend members $region $inst
  set master [$inst getMaster]
  dict incr area $region [expr {[$master getWidth] * [$master getHeight]}]
}

# Each table wrapper goes into its table's part of the pair's channel, without its fan-in.
set channels [pin_channels]
set wrapper_members [dict create]
foreach inst [$block getInsts] {
  set channel [table_key $inst]
  if {$channel eq ""} {
    continue
  }
  set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
  dict set wrapper_members $channel {}
  foreach member [$block getInsts] {
    if {[string first $prefix [$member getName]] == 0 && ![[$member getMaster] isBlock]} {
      dict lappend wrapper_members $channel $member
      dict set owner $member $channel
    }
  }
}

# The cells of no region (the ring core and the table write multiplexers) get
# a free strip at the channel mouths, sized like a region.
dict set area free 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $owner $inst] && ![$master isBlock]} {
    dict incr area free [expr {[$master getWidth] * [$master getHeight]}]
  }
}
foreach {region pattern} $region_patterns {
  if {![dict exists $members $region]} {
    error "region $region: no instance matches $pattern"
  }
}

# Width of a box of the given height that holds its members at the region density.
proc box_width {area region height} {
  global region_density step
  set width [expr {[dict get $area $region] / ($height * $region_density)}]
  return [expr {int(ceil($width / $step)) * $step}]
}

# BOXES
set column_x0 [$core xMax]
set column_x1 [$core xMin]
set column_y0 [$core yMax]
set column_y1 [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_x0 [expr {min($column_x0, [$box xMin])}]
    set column_x1 [expr {max($column_x1, [$box xMax])}]
    set column_y0 [expr {min($column_y0, [$box yMin])}]
    set column_y1 [expr {max($column_y1, [$box yMax])}]
  }
}
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set core_height [$core dy]
set band_height [expr {[$core yMax] - $column_y1 - $halo_y}]
if {$wave_region_rows} {
  set band_height [expr {$wave_region_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
}

# The lanes start at lane_x0, so that a synthesis that moves a unit's area by
# a few percent does not move every lane, and the pins over them, by a region
# step. The interpolator takes the width its area needs, and the LMS unit, or
# with an LMS strip a free strip, the rest up to the lanes.
set interp_x0 [expr {$column_x1 + $halo_x + [box_width $area free $core_height]}]
set interp_x1 [expr {$interp_x0 + [box_width $area interp [expr {$column_y1 - $column_y0}]]}]
set lms_x1 [expr {round($lane_x0 * $dbu)}]
if {!$lms_strip && $lms_x1 < $interp_x1 + $step} {
  error "lanes at x $lane_x0 um leave no room for the LMS unit"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set lane_width [expr {([$core xMax] - $lms_x1) / 4 / $site_width * $site_width}]
set wave2_x0 [expr {[$core xMax] - [box_width $area wave2 $band_height]}]
set wave_y0 [expr {[$core yMax] - $band_height}]

# Without a strip under the column, the ring node takes the south-west corner
# of the logic area, under the free strip and the interpolator.
if {$south_strip > 0} {
  set south_box [list [$core xMin] [$core yMin] $column_x1 $column_y0]
  set interp_box [list $interp_x0 $column_y0 $interp_x1 $column_y1]
} else {
  set south_x0 [expr {$column_x1 + $halo_x}]
  set south_y1 [expr {[$core yMin] + [box_width $area south [expr {$interp_x1 - $south_x0}]]}]
  set south_box [list $south_x0 [$core yMin] $interp_x1 $south_y1]
  set interp_box [list $interp_x0 $south_y1 $interp_x1 [expr {min($column_y1, $wave_y0)}]]
}

# With an LMS strip over the column, the interpolator takes the full height
# under the waveform box, which leaves the lanes more width.
if {$lms_strip} {
  set interp_x1 [expr {$interp_x0 + [box_width $area interp [expr {$wave_y0 - $south_y1}]]}]
  if {$interp_x1 > $lms_x1} {
    error "lanes at x $lane_x0 um leave no room for the interpolator"
  }
  set south_y1 [expr {[$core yMin] + [box_width $area south [expr {$interp_x1 - $south_x0}]]}]
  set south_box [list $south_x0 [$core yMin] $interp_x1 $south_y1]
  set interp_box [list $interp_x0 $south_y1 $interp_x1 $wave_y0]
}

# With an LMS strip the unit sits over the table column, west of the free
# strip.
set lms_box [list $interp_x1 [$core yMin] $lms_x1 [$core yMax]]
if {$lms_strip} {
  set lms_box [list [$core xMin] [strip_floor] [expr {$column_x1 + $halo_x}] [$core yMax]]
}

set boxes [dict create \
  interp $interp_box \
  lms    $lms_box \
  south  $south_box \
  wave1  [list $interp_x0 $wave_y0 [expr {$interp_x0 + [box_width $area wave1 $band_height]}] [$core yMax]] \
  wave2  [list $wave2_x0 $wave_y0 [$core xMax] [$core yMax]]]
for {set lane 0} {$lane < 4} {incr lane} {
  set x0 [expr {$lms_x1 + $lane * $lane_width}]
  set x1 [expr {$lane == 3 ? [$core xMax] : $x0 + $lane_width}]
  set y1 [expr {$lane == 3 ? $wave_y0 : [$core yMax]}]
  dict set boxes lane$lane [list $x0 [$core yMin] $x1 $y1]
}

# REGIONS
foreach {name pattern} $region_patterns {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $boxes $name]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  puts [format "Region %-7s %6d cells %10.0f um2  box %s" $name [llength [dict get $members $name]] \
    [expr {[dict get $area $name] / double($dbu * $dbu)}] \
    [lmap value [dict get $boxes $name] {expr {$value / double($dbu)}}]]
}

# CHANNEL FENCES
dict for {name box} $channels {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $wrapper_members $name] {
    $group addInst $inst
  }
  puts [format "Channel %-7s %6d cells  box %s" $name [llength [dict get $wrapper_members $name]] \
    [lmap value $box {expr {$value / double($dbu)}}]]
}
puts [format "Free strip %.2f um wide for %.0f um2 of cells in no region" \
  [expr {($interp_x0 - $column_x1 - $halo_x) / double($dbu)}] [expr {[dict get $area free] / double($dbu * $dbu)}]]

# WAVE BAND OVER THE COLUMN
# No cell is placed in the band over the column, so that its tracks stay free
# for the wave_in bus from the west edge. Cells of no region crowded it out
# once the channels were fenced. An LMS strip takes that place instead.
if {!$lms_strip} {
  create_blockage -region [list [expr {[$core xMin] / double($dbu)}] [expr {$column_y1 / double($dbu)}] \
    [expr {($column_x1 + $halo_x) / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

# WEST CORRIDOR
create_blockage -region [list [expr {[$core xMin] / double($dbu)}] [expr {$column_y0 / double($dbu)}] \
  [expr {$column_x0 / double($dbu)}] [expr {$column_y1 / double($dbu)}]]
