source [file dirname [file normalize [info script]]]/../../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# corr_samples[20] and corr_samples[21] trade places on the north edge, both over lane 1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set places {}
foreach name {corr_samples[20] corr_samples[21]} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
  lappend places [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu)}]]
}
place_pin -pin_name {corr_samples[20]} -layer $pin_layer_ns -location [lindex $places 1] -pin_size $size \
  -force_to_die_boundary
place_pin -pin_name {corr_samples[21]} -layer $pin_layer_ns -location [lindex $places 0] -pin_size $size \
  -force_to_die_boundary
write_def $::env(CASE_OUT)
