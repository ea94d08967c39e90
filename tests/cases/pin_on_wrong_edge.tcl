source [file dirname [file normalize [info script]]]/../../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# adc_samples[0] moves from the south edge to the middle of the east edge.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name {adc_samples[0]} -layer $pin_layer_ew -force_to_die_boundary \
  -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / 2.0 / $dbu}]]
write_def $::env(CASE_OUT)
