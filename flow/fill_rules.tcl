source [file dirname [file normalize [info script]]]/settings.tcl

# FILL RULES
# The platform's rules, with the shapes and spaces of fill_shapes in place of
# its own on the layers named there, are written beside the results. Layers
# that belong to the chip are left out.
package require json
set platform_rules [open $fill_rules]
set rules [json::json2dict [read $platform_rules]]
close $platform_rules
set layer_entries {}
dict for {layer entry} [dict get $rules layers] {
  if {$layer in $fill_chip_layers} {
    continue
  }
  set shapes [dict get $entry non-opc]
  if {[dict exists $fill_shapes $layer]} {
    set shapes [dict merge $shapes [dict get $fill_shapes $layer]]
  }
  lappend layer_entries [format {    "%s": {"layer": %s, "datatype": %s, "name": "%s", "space_to_outline": %s,
      "non-opc": {"datatype": %s, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
    $layer [dict get $entry layer] [dict get $entry datatype] [dict get $entry name] [dict get $entry space_to_outline] \
    [dict get $shapes datatype] [join [dict get $shapes width] ", "] [join [dict get $shapes height] ", "] \
    [dict get $shapes space_to_fill] [dict get $shapes space_to_non_fill]]
}
set outline [dict get $rules outline]
set out [open $results/fill_rules.json w]
puts $out "\{\n  \"layers\": \{\n[join $layer_entries ",\n"]\n  \},"
puts $out [format {  "outline": {"layer": %s, "datatype": %s}} [dict get $outline layer] [dict get $outline datatype]]
puts $out "\}"
close $out
