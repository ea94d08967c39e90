source [file dirname [file normalize [info script]]]/../../flow/settings.tcl
source [file dirname [file normalize [info script]]]/../../flow/macros.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# A cell of lane 0 moves into the middle of the channel over the first residual table. A residual table that holds
# every phase has a channel of its own height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table ""
foreach inst [$block getInsts] {
  set key [table_key $inst]
  if {[string match resid* $key]} {
    set table [$inst getBBox]
    set channel [expr {$key eq "resid" ? $resid_channel : $pin_channel}]
    break
  }
}
if {$table eq ""} {
  error "no residual table in $::env(CASE_IN)"
}
foreach inst [[$block findGroup lane0] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {([$table xMin] + [$table xMax]) / 2}] [expr {[$table yMax] + round($channel * $dbu / 2)}]
    break
  }
}
write_def $::env(CASE_OUT)
