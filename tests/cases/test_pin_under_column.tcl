source [file dirname [file normalize [info script]]]/../../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# scan_en moves back to the mainline's place on the south edge, 40 um from the
# west corner, which the derivative's table column covers.
place_pin -pin_name scan_en -layer $pin_layer_ns -force_to_die_boundary -location {40.0 0.0}
write_def $::env(CASE_OUT)
