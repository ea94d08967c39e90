source [file dirname [file normalize [info script]]]/../../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# The spare group in the middle of the grid is deleted.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_4_4_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {!$removed} {
  error "no spare group 4_4 in $::env(CASE_IN)"
}
write_def $::env(CASE_OUT)
