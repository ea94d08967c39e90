source [file dirname [file normalize [info script]]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# SPARE GROUP MARKERS
# A 40 um TopMetal2 obstruction marks each spare group in the
# picture only. The groups themselves are too small to see at this scale.
# A close-up (PICTURE_AREA, x0 y0 x1 y1 in um) goes without them.
set block [ord::get_db_block]
set close_up [info exists ::env(PICTURE_AREA)]
set dbu [$block getDbUnitsPerMicron]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp $spare_group_pattern [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set half [expr {round(20.0 * $dbu)}]
set marker_layer [[ord::get_db_tech] findLayer TopMetal2]
if {$close_up} {
  set groups {}
}
dict for {group points} $groups {
  set sum_x 0
  set sum_y 0
  foreach {x y} $points {
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x * 2 / [llength $points]}]
  set y [expr {$sum_y * 2 / [llength $points]}]
  odb::dbObstruction_create $block $marker_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}

# CONGESTION MARKERS
# With PICTURE_CONGESTION naming a global route's congestion report, a 20 um
# TopMetal1 obstruction marks each gcell that it lists over its capacity.
if {[info exists ::env(PICTURE_CONGESTION)]} {
  set report [open $::env(PICTURE_CONGESTION)]
  set marked 0
  set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
  foreach line [split [read $report] \n] {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
      set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
      set half [expr {round(10.0 * $dbu)}]
      odb::dbObstruction_create $block $tech_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] \
        [expr {$y + $half}]
      incr marked
    }
  }
  close $report
  puts "Congestion markers: $marked gcells over capacity"
}

if {$close_up} {
  save_image -width 800 -area $::env(PICTURE_AREA) $::env(PICTURE_PNG)
} else {
  save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Shape Types/Pins} false} \
    -display_option {Misc/Regions true} \
    $::env(PICTURE_PNG)
}
