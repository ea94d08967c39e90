# The platform's RC file gives every via a tenth of the kit's cut resistance,
# and the databases carry that value on. The kit's values are read from the
# technology LEF and put back, because the write data nets with over a hundred
# vias looked far faster than at sign-off.
set cut_resistance {}
set type {}
set lef [open $tech_lef]
foreach line [split [read $lef] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set type {}
  }
  regexp {^\s+TYPE\s+(\S+)} $line -> type
  if {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
    dict set cut_resistance $name $ohms
  }
}
close $lef
source $rc_file
dict for {name ohms} $cut_resistance {
  if {[[[ord::get_db_tech] findLayer $name] getResistance] != $ohms} {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]  ;# kOhm, as in the Liberty files
  }
}
