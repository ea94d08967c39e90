source [file dirname [file normalize [info script]]]/../../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# wave_out[0] moves along the north edge to 20 um west of the revision B span.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name {wave_out[0]} -layer $pin_layer_ns -force_to_die_boundary \
  -location [list [expr {[$die xMax] / double($dbu) - $revb_north_span - 20.0}] [expr {[$die yMax] / double($dbu)}]]
write_def $::env(CASE_OUT)
