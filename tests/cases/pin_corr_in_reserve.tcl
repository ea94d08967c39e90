source [file dirname [file normalize [info script]]]/../../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# corr_samples[63], lane 3's east-most bit, moves 10 um into the reserve. Lane 3's flip-flops reach under the
# reserve, so the pin stays over its lane and east of corr_samples[62].
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [lindex [dict get $tracks $pin_layer_ns] 0]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set x [expr {round(($die_width - $revb_north_span + 10.0) / $pitch) * $pitch}]
set box [lindex [[lindex [[$block findBTerm {corr_samples[63]}] getBPins] 0] getBoxes] 0]
set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
place_pin -pin_name {corr_samples[63]} -layer $pin_layer_ns -location [list $x [expr {[$box yMax] / double($dbu)}]] \
  -pin_size $size -force_to_die_boundary
write_def $::env(CASE_OUT)
