source [file dirname [file normalize [info script]]]/../../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# corr_samples[31], lane 1's east-most bit, moves over lane 2, midway between corr_samples[39] and corr_samples[40].
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [lindex [dict get $tracks $pin_layer_ns] 0]
set centers {}
foreach name {corr_samples[39] corr_samples[40]} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set x [expr {round(([lindex $centers 0] + [lindex $centers 1]) / 2.0 / $pitch) * $pitch}]
set box [lindex [[lindex [[$block findBTerm {corr_samples[31]}] getBPins] 0] getBoxes] 0]
set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
place_pin -pin_name {corr_samples[31]} -layer $pin_layer_ns -location [list $x [expr {[$box yMax] / double($dbu)}]] \
  -pin_size $size -force_to_die_boundary
write_def $::env(CASE_OUT)
