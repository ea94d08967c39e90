source [file dirname [file normalize [info script]]]/../../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# The first spare group of the pin channel of phase 1 moves down by one table
# pair and three rows, into the residual part of the channel of phase 2.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group channel1_0
set drop [expr {77 * $row_height}]

# A column with one residual table names each pair's channel after its upper
# table. The north pair's first group moves three rows under the split line of
# the south pair's channel.
proc group_y {group} {
  global spare_prefix
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}_${group}_* [$inst getName]]} {
      return [lindex [$inst getLocation] 1]
    }
  }
  error "no spare group $group in $::env(CASE_IN)"
}
if {$resid_table_pattern ne ""} {
  set group channel[lindex $coef_pairs 0]_0
  set drop [expr {[group_y $group] - [group_y channel[lindex $coef_pairs end-1]_0] + 3 * $row_height}]
}

set moved 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_${group}_* [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - $drop}]
    $inst setPlacementStatus FIRM
    incr moved
  }
}
if {!$moved} {
  error "no spare group $group in $::env(CASE_IN)"
}
write_def $::env(CASE_OUT)
