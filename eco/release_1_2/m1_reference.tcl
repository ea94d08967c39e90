set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set cones_file $::env(M1_CONES)
set reference $::env(M1_REFERENCE)

# READ SYNTHESIZED NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc pin_net {name} {
  global instances
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
    error "cannot read pin $name"
  }
  if {![dict exists $instances $inst_name]} {
    error "the netlist has no instance $inst_name"
  }
  set iterm [[dict get $instances $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$name is on no net"
  }
  return [$iterm getNet]
}

# CONES
# Each gate of the layout's cones becomes a new cell of the same master. Register pins are found by name, since
# the layout's net names are not the synthesized ones. Every source is resolved before any register pin moves.
set gates {}
set lines 0
set sinks 0
set table [open $cones_file]
foreach line [split [string trim [read $table]] \n] {
  incr lines
  if {[lindex $line 0] eq "sink"} {
    lassign $line -> pin source
    if {![regexp {^gate:(.+)$} $source -> gate] || ![dict exists $gates $gate]} {
      error "sink $pin is driven by an unknown gate $source"
    }
    set iterm [[dict get $instances [file dirname $pin]] findITerm [file tail $pin]]
    $iterm disconnect
    $iterm connect [dict get $gates $gate]
    incr sinks
    continue
  }
  lassign $line name master spare sources
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "unknown master $master in $cones_file"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach source $sources {
    if {![regexp {^([^=]+)=(pin|gate|tie):(.+)$} $source -> pin kind from]} {
      error "cannot read source $source of $name"
    }
    switch -- $kind {
      pin {
        set net [pin_net $from]
      }
      gate {
        set net [dict get $gates $from]
      }
      tie {
        if {$from ne "low"} {
          error "unknown tie $from of $name"
        }
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${name}_tie]
        set net [odb::dbNet_create $block ${name}_low]
        [$tie findITerm L_LO] connect $net
      }
    }
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm [expr {$master eq "sg13g2_mux2_1" ? "X" : "Y"}]] connect $output
  dict set gates $name $output
}
close $table
if {$sinks == 0 || [dict size $gates] == 0} {
  error "$cones_file holds no cone"
}
puts "reference: [dict size $gates] gates, $sinks register pins moved, from $lines lines"
write_verilog $reference
