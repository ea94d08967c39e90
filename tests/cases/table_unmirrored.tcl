source [file dirname [file normalize [info script]]]/../../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# The first coefficient table turns pins up, in place.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $coef_master} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    break
  }
}
write_def $::env(CASE_OUT)
