source [file dirname [file normalize [info script]]]/../../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# The spare group at the north-east corner of the grid moves 300 um south,
# which leaves the corner of lane 3 out of reach of every group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner ""
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}_(\\d+)_(\\d+)_" [$inst getName] -> column row]} {
    if {$corner eq "" || $column + $row > [lindex $corner 0] + [lindex $corner 1]} {
      set corner [list $column $row]
    }
  }
}
if {$corner eq ""} {
  error "no spare group in $::env(CASE_IN)"
}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_[join $corner _]_* [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - round(300.0 * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}
write_def $::env(CASE_OUT)
