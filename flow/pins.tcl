set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spreads the ports evenly from one point of an edge to another, on the layer's tracks.
proc pin_row {names layer edge from to} {
  global die_width die_height tracks
  lassign [dict get $tracks $layer] x_pitch y_pitch
  set pitch [expr {$edge in {south north} ? $x_pitch : $y_pitch}]
  set count [llength $names]
  set spacing [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {round(($from + $index * $spacing) / $pitch) * $pitch}]
    switch $edge {
      south {set location [list $along 0]}
      north {set location [list $along $die_height]}
      west  {set location [list 0 $along]}
      east  {set location [list $die_width $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc region_span {name} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

# SOUTH EDGE
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [region_span lane$lane] x0 x1
  set names [lrange [ports {adc_samples\[*}] [expr {12 * $lane}] [expr {12 * $lane + 11}]]
  if {$lane == 0} {
    lappend names adc_frame
  }
  pin_row $names $pin_layer_ns south [expr {$x0 + 0.1 * ($x1 - $x0)}] [expr {$x1 - 0.1 * ($x1 - $x0)}]
}
set clock_x [expr {$clock_pin_fraction * $die_width}]
pin_row {clk rst_n} $pin_layer_ns south $clock_x [expr {$clock_x + 4.8}]
# The test ports count from the west die corner, or from the table column's
# east edge where the column reaches the south edge.
set test_origin 0.0
if {$test_pin_origin eq "column"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set test_origin [expr {max($test_origin, [[$inst getBBox] xMax] / double($dbu) + $macro_halo_x)}]
    }
  }
}
lassign $test_pin_span test_from test_to
pin_row [concat scan_en test_mode [ports {scan_in\[*}] [ports {scan_out\[*}]] $pin_layer_ns south \
  [expr {$test_origin + $test_from}] [expr {$test_origin + $test_to}]

# NORTH EDGE
for {set lane 0} {$lane < 4} {incr lane} {
  set names [lrange [ports {corr_samples\[*}] [expr {16 * $lane}] [expr {16 * $lane + 15}]]
  if {$lane == 0} {
    lappend names corr_frame
  }
  if {$corr_lane3_over_lane2} {
    # The east end of the north edge stays free for the revision B waveform exit, so lane 3 uses lane 2's east half.
    lassign [region_span lane[expr {min($lane, 2)}]] x0 x1
    set middle [expr {($x0 + $x1) / 2}]
    switch $lane {
      2       {set x1 $middle}
      3       {set x0 $middle; set x1 [expr {min($x1, $die_width - $revb_north_span - 5.0)}]}
    }
  } else {
    # Every lane keeps its pins over itself, lane 3 up to the revision B span.
    lassign [region_span lane$lane] x0 x1
    if {$lane == 3} {
      set x1 [expr {min($x1, $die_width - $revb_north_span - 5.0)}]
    }
  }
  pin_row $names $pin_layer_ns north [expr {$x0 + 0.05 * ($x1 - $x0)}] [expr {$x1 - 0.05 * ($x1 - $x0)}]
}

# WEST EDGE
set wave_top [expr {$die_height - [lindex $core_margin 1]}]
set west_names [concat ring_clk ring_rst_n [ports ring_in_* ring_out_* ref_* sens_*]]
if {$west_pin_layer eq $pin_layer_ew} {
  set names [ports {wave_in\[*}]
  pin_row $names $pin_layer_ew west [expr {$wave_top - ([llength $names] - 1) * $wave_pin_pitch}] $wave_top
  set column_bottom [lindex [[lindex [[$block findRegion south] getBoundaries] 0] yMax]]
  pin_row $west_names $pin_layer_ew west [expr {[lindex $core_margin 1] + 5.0}] \
    [expr {$column_bottom / double($dbu) - 5.0}]
} else {
  # The ports cross the table column on the one layer that the tables leave
  # free. A pin takes every other track, off the supply straps that reach the
  # west edge: wave_in from the top down, the ring node's ports from the
  # bottom up, bit 0 the lowest of each bus.
  set core [$block getCoreArea]
  set layer [[ord::get_db_tech] findLayer $west_pin_layer]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
  set taken {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] + $clearance} {
          lappend taken [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  set pitch [expr {round($wave_pin_pitch * $dbu)}]
  set free {}
  # With an LMS strip over the column, the ports enter beside the strip and
  # none crosses the tables.
  set lowest [$core yMin]
  if {$lms_strip} {
    set lowest [strip_floor]
  }
  for {set y [expr {$lowest + $pitch}]} {$y < [$core yMax]} {incr y $pitch} {
    set clear 1
    foreach span $taken {
      if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $y
    }
  }
  set wave_names [ports {wave_in\[*}]
  set wave_tracks [lsort -integer [lrange [lreverse $free] 0 [expr {[llength $wave_names] - 1}]]]
  set ring_tracks [lrange $free 0 [expr {[llength $west_names] - 1}]]
  if {[lindex $ring_tracks end] >= [lindex $wave_tracks 0]} {
    error "the west edge has [llength $free] free tracks for [llength $wave_names] + [llength $west_names] ports"
  }
  foreach name [concat $wave_names $west_names] y [concat $wave_tracks $ring_tracks] {
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 [expr {$y / double($dbu)}]] \
      -force_to_die_boundary
  }
}

# EAST EDGE
set names [ports {wave_out\[*}]
pin_row $names $pin_layer_ew east [expr {$wave_top - ([llength $names] - 1) * $wave_pin_pitch}] $wave_top

# PIN CHECK
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
      foreach box [$bpin getBoxes] {
        if {[$box yMax] == [$die yMax] && [$box xMin] > ($die_width - $revb_north_span) * $dbu} {
          lappend faults "[$bterm getName] lies in the revision B span"
        }
      }
    }
  }
  if {!$placed} {
    lappend faults "[$bterm getName] has no pin"
  }
}
if {[llength $faults]} {
  error "pin placement:\n  [join $faults "\n  "]"
}
