source [file dirname [file normalize [info script]]]/../../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# A new input port, extra_in, on a net of its own, stands on the south edge midway between rst_n and
# adc_samples[0], with their shape.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [lindex [dict get $tracks $pin_layer_ns] 0]
set centers {}
foreach name {rst_n adc_samples[0]} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
set x [expr {round(([lindex $centers 0] + [lindex $centers 1]) / 2.0 / $pitch) * $pitch}]
set port [odb::dbBTerm_create [odb::dbNet_create $block extra_in] extra_in]
$port setIoType INPUT
place_pin -pin_name extra_in -layer $pin_layer_ns -location [list $x 0] -pin_size $size -force_to_die_boundary
write_def $::env(CASE_OUT)
