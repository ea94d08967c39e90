source [file dirname [file normalize [info script]]]/../../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# ring_clk moves down the west edge from beside the LMS strip to 400 um, beside
# the table column, on its own layer and with its shape.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [lindex [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBoxes] 0]
set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
set pitch [lindex [dict get $tracks $west_pin_layer] 1]
place_pin -pin_name ring_clk -layer $west_pin_layer -location [list 0 [expr {round(400.0 / $pitch) * $pitch}]] \
  -pin_size $size -force_to_die_boundary
write_def $::env(CASE_OUT)
