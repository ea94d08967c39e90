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
pin_row [concat scan_en test_mode [ports {scan_in\[*}] [ports {scan_out\[*}]] $pin_layer_ns south 40.0 200.0

# NORTH EDGE
for {set lane 0} {$lane < 4} {incr lane} {
  set names [lrange [ports {corr_samples\[*}] [expr {16 * $lane}] [expr {16 * $lane + 15}]]
  if {$lane == 0} {
    lappend names corr_frame
  }
  # The east end of the north edge stays free for the revision B waveform exit, so lane 3 uses lane 2's east half.
  lassign [region_span lane[expr {min($lane, 2)}]] x0 x1
  set middle [expr {($x0 + $x1) / 2}]
  switch $lane {
    2       {set x1 $middle}
    3       {set x0 $middle; set x1 [expr {min($x1, $die_width - $revb_north_span - 5.0)}]}
  }
  pin_row $names $pin_layer_ns north [expr {$x0 + 0.05 * ($x1 - $x0)}] [expr {$x1 - 0.05 * ($x1 - $x0)}]
}

# WEST EDGE
set wave_top [expr {$die_height - [lindex $core_margin 1]}]
set names [ports {wave_in\[*}]
pin_row $names $pin_layer_ew west [expr {$wave_top - ([llength $names] - 1) * $wave_pin_pitch}] $wave_top
set column_bottom [lindex [[lindex [[$block findRegion south] getBoundaries] 0] yMax]]
set names [concat ring_clk ring_rst_n [ports ring_in_* ring_out_* ref_* sens_*]]
pin_row $names $pin_layer_ew west [expr {[lindex $core_margin 1] + 5.0}] [expr {$column_bottom / double($dbu) - 5.0}]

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
