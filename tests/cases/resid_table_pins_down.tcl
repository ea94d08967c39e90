source [file dirname [file normalize [info script]]]/../../flow/settings.tcl
source [file dirname [file normalize [info script]]]/../../flow/macros.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# The residual table turns R0 in place, its pins down and away from its channel.
set turned ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[table_key $inst] eq "resid"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    set turned [$inst getName]
  }
}
if {$turned eq ""} {
  error "no residual table of every phase in $::env(CASE_IN)"
}
write_def $::env(CASE_OUT)
