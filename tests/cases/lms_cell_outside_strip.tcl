source [file dirname [file normalize [info script]]]/../../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CASE_IN)

# A register of the LMS unit moves from the strip into the middle of the
# interpolator's region, east of the column.
set block [ord::get_db_block]
set group [$block findGroup lms]
set region [$block findRegion interp]
if {$group eq "NULL" || $region eq "NULL"} {
  error "no LMS group or interpolator region in $::env(CASE_IN)"
}
set box [lindex [$region getBoundaries] 0]
set moved ""
foreach inst [$group getInsts] {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    set moved [$inst getName]
    break
  }
}
if {$moved eq ""} {
  error "no register in the LMS group of $::env(CASE_IN)"
}
write_def $::env(CASE_OUT)
