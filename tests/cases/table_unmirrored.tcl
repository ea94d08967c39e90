source [file dirname [file normalize [info script]]]/../../flow/settings.tcl
source [file dirname [file normalize [info script]]]/../../flow/macros.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# The first coefficient table with its pins down turns pins up, in place.
set turned ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match coef* [table_key $inst]] && [$inst getOrient] eq "R0"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    set turned [$inst getName]
    break
  }
}
if {$turned eq ""} {
  error "no coefficient table with its pins down in $::env(CASE_IN)"
}
write_def $::env(CASE_OUT)
