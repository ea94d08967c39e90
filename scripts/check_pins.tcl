source [file dirname [file normalize [info script]]]/def_pins.tcl

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh check_pins.tcl LAYOUT.def TABLE.csv"
  exit 2
}
lassign $argv def_file table

# Fields of a row, checked. Returns a dict of the fields by column name.
proc read_row {line} {
  set fields [split $line ,]
  if {[llength $fields] != [llength $::pin_columns]} {
    error "[llength $fields] fields, not [llength $::pin_columns]"
  }
  set row [dict create]
  foreach column $::pin_columns value $fields {
    dict set row $column $value
  }
  set side {(south|north|east|west)}
  set patterns [list pin {^\S+$} direction {^(INPUT|OUTPUT|INOUT|FEEDTHRU)$} edge "^(inside|$side\(\\+$side\)*)\$" \
    layer {^\S+$} orientation {^F?[NSEW]$}]
  dict for {column pattern} $patterns {
    if {![regexp $pattern [dict get $row $column]]} {
      error "$column '[dict get $row $column]' unread"
    }
  }
  foreach column {x0_um y0_um x1_um y1_um x_um y_um} {
    if {![regexp {^-?[0-9]+(\.[0-9]+)?$} [dict get $row $column]]} {
      error "$column '[dict get $row $column]' is not a number"
    }
  }
  return $row
}

# Pins by name, each with its direction and shapes.
proc pin_dict {rows} {
  set pins [dict create]
  foreach row $rows {
    set name [dict get $row pin]
    if {[dict exists $pins $name direction] && [dict get $pins $name direction] ne [dict get $row direction]} {
      error "$name has two directions"
    }
    set shapes [expr {[dict exists $pins $name shapes] ? [dict get $pins $name shapes] : {}}]
    dict set pins $name direction [dict get $row direction]
    dict set pins $name shapes [linsert $shapes end $row]
  }
  return $pins
}

proc shape_key {row} {
  set key [list [dict get $row edge] [dict get $row layer]]
  foreach column {x0_um y0_um x1_um y1_um} {
    lappend key [format %.6f [dict get $row $column]]
  }
  return $key
}

proc box_text {row} {
  dict with row {
    return [format "(%.3f %.3f %.3f %.3f)" $x0_um $y0_um $x1_um $y1_um]
  }
}

# Differences of one pin with a single shape on both sides.
proc shape_faults {name here there reference} {
  set faults {}
  if {[dict get $here edge] ne [dict get $there edge]} {
    lappend faults "$name: other edge, [dict get $here edge] here, [dict get $there edge] in $reference"
  }
  if {[dict get $here layer] ne [dict get $there layer]} {
    lappend faults "$name: other layer, [dict get $here layer] here, [dict get $there layer] in $reference"
  }
  set sizes {}
  set centers {}
  foreach row [list $here $there] {
    dict with row {
      lappend sizes [format "%.3f x %.3f um" [expr {$x1_um - $x0_um}] [expr {$y1_um - $y0_um}]]
      lappend centers [expr {($x0_um + $x1_um) / 2.0}] [expr {($y0_um + $y1_um) / 2.0}]
    }
  }
  if {[lindex $sizes 0] ne [lindex $sizes 1]} {
    lappend faults "$name: other shape, [lindex $sizes 0] here, [lindex $sizes 1] in $reference"
  }
  lassign $centers here_x here_y there_x there_y
  if {[dict get $here edge] eq [dict get $there edge] && ($here_x != $there_x || $here_y != $there_y)} {
    lappend faults [format "%s: moved by (%+.3f, %+.3f) um, shape %s here, %s in %s" $name \
      [expr {$here_x - $there_x}] [expr {$here_y - $there_y}] [box_text $here] [box_text $there] $reference]
  }
  if {![llength $faults]} {
    set points {}
    foreach row [list $here $there] {
      lappend points [format "(%.3f %.3f %s)" [dict get $row x_um] [dict get $row y_um] [dict get $row orientation]]
    }
    if {[lindex $points 0] ne [lindex $points 1]} {
      lappend faults "$name: placement point moved, [lindex $points 0] here, [lindex $points 1] in $reference"
    }
  }
  return $faults
}

# Every difference between the pins of the layout and those of the table, one line each.
proc compare_pins {expected found reference} {
  set faults {}
  foreach name [lsort -dictionary [dict keys $expected]] {
    set there_shapes [dict get $expected $name shapes]
    if {![dict exists $found $name]} {
      set row [lindex $there_shapes 0]
      lappend faults "$name: missing pin, on the [dict get $row edge] edge in [dict get $row layer] in $reference"
      continue
    }
    set here_shapes [dict get $found $name shapes]
    if {[dict get $found $name direction] ne [dict get $expected $name direction]} {
      lappend faults "$name: other direction, [dict get $found $name direction] here,\
        [dict get $expected $name direction] in $reference"
    }
    if {[llength $here_shapes] == 1 && [llength $there_shapes] == 1} {
      lappend faults {*}[shape_faults $name [lindex $here_shapes 0] [lindex $there_shapes 0] $reference]
      continue
    }

    # Pins of many shapes, such as the supply pins, compared shape by shape.
    # A supply pin may gain straps, since the chip connects to each strap it
    # crosses, but keeps every shape of the table.
    set unmatched [dict create]
    foreach row $there_shapes {
      dict lappend unmatched [shape_key $row] $row
    }
    foreach row $here_shapes {
      set key [shape_key $row]
      if {[dict exists $unmatched $key] && [llength [dict get $unmatched $key]]} {
        dict set unmatched $key [lrange [dict get $unmatched $key] 1 end]
      } elseif {$name in $::supply_pins} {
        lappend ::added_supply "$name: added shape, [dict get $row layer] [box_text $row] on the\
          [dict get $row edge] edge"
      } else {
        lappend faults "$name: extra shape, [dict get $row layer] [box_text $row] on the [dict get $row edge] edge,\
          not in $reference"
      }
    }
    dict for {key rows} $unmatched {
      foreach row $rows {
        lappend faults "$name: missing shape, [dict get $row layer] [box_text $row] on the [dict get $row edge] edge\
          in $reference"
      }
    }
  }
  foreach name [lsort -dictionary [dict keys $found]] {
    if {![dict exists $expected $name]} {
      set row [lindex [dict get $found $name shapes] 0]
      lappend faults "$name: extra pin, on the [dict get $row edge] edge in [dict get $row layer], not in $reference"
    }
  }
  return $faults
}

set supply_pins {VDD VSS}
set added_supply {}

if {[catch {
  # TABLE
  set channel [open $table]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {![regexp {^# Generated by scripts/pin_table\.tcl from (.+) \(.+\)\. Do not edit, run make ([A-Z]+=[a-z]+ )?[a-z-]+\.$} \
      [lindex $lines 0] -> reference]} {
    error "$table line 1 is not the generated header"
  }
  if {[lindex $lines 1] ne [join $pin_columns ,]} {
    error "$table line 2 is not the column header"
  }
  set table_rows {}
  set number 2
  foreach line [lrange $lines 2 end] {
    incr number
    if {[catch {read_row $line} row]} {
      error "$table line $number unread ($row): $line"
    }
    lappend table_rows $row
  }
  if {![llength $table_rows]} {
    error "$table has no pins"
  }
  set expected [pin_dict $table_rows]

  # LAYOUT
  set layout_rows {}
  foreach line [def_pin_rows $def_file] {
    lappend layout_rows [read_row $line]
  }
  set found [pin_dict $layout_rows]

  set faults [compare_pins $expected $found $reference]
} message]} {
  puts "PIN CHECK FAILED: $message"
  exit 1
}

if {[llength $faults]} {
  puts [join $faults \n]
  set count [llength $faults]
  puts "PINS DIFFER: $count [expr {$count == 1 ? "difference" : "differences"}] against $reference in $def_file"
  exit 1
}
if {[llength $added_supply]} {
  puts [join $added_supply \n]
}
puts "PINS MATCH: [dict size $found] pins ([llength $layout_rows] shapes) equal to $reference,\
  [llength $added_supply] supply shapes added"
