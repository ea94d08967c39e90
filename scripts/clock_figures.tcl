set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$results/6_fill.odb"}]
set figures [expr {[info exists ::env(CLOCK_FIGURES)] ? $::env(CLOCK_FIGURES) : "$results/reports/clock_figures.txt"}]
if {[info exists ::env(CLOCK_LIMITS)]} {
  source $::env(CLOCK_LIMITS)
}
file mkdir [file dirname $figures]
file delete $figures

# READ ROUTED DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_file

# PARASITICS
# A detailed route is extracted. A database that stops at global routing is
# measured on the estimate from its global routes.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The timer sees the extraction only once it is read back as SPEF.
  extract_parasitics -ext_model_file $rcx_rules
  set spef [file rootname $figures].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -global_routing
  set parasitics "parasitics estimated from global routes"
}

# SINKS
# Each sink counts at the midpoint of its early and late arrival, so the
# derates of the constraints do not widen the figures. Clock gates are no sinks.
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set rows {}
set sram_rows {}
set failures {}
foreach clock {clk ring_clk} {
  set latest -1e9
  set earliest 1e9
  set sinks 0
  set sram_sinks 0
  set sram_arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    incr sinks
    if {[get_property $cell ref_name] in [list $coef_master $resid_master]} {
      incr sram_sinks
      lappend sram_arrivals $arrival
    }
  }
  if {$sinks == 0} {
    error "clock $clock reaches no register"
  }
  set skew [expr {$latest - $earliest}]
  lappend rows [list $clock $sinks $sram_sinks $latest $skew $latest_pin $earliest_pin]
  if {[llength $sram_arrivals]} {
    lappend sram_rows [list $clock [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
  }
  if {$latest > $clock_insertion_target} {
    lappend failures [format "%s insertion delay %.3f ns exceeds %.3f ns" $clock $latest $clock_insertion_target]
  }
  if {$skew > $clock_skew_target} {
    lappend failures [format "%s skew %.3f ns exceeds %.3f ns" $clock $skew $clock_skew_target]
  }
  if {$clock eq "clk" && $sram_sinks != $macro_count} {
    lappend failures "clk reaches $sram_sinks of the $macro_count SRAM clock pins"
  }
}

# SRAM ADVANCE
# Each SRAM is clocked ahead of the registers that take its read data, which
# buys time on the read path. The advance is the mean arrival at those
# registers less the arrival at the SRAM's own clock pin.
set advance_rows {}
foreach sram_pin [get_pins -hierarchical */A_CLK] {
  set wrapper [regsub {\.u_sram/A_CLK$} [get_full_name $sram_pin] {}]
  set sram_arrival [expr {([get_property $sram_pin arrival_max_rise] + [get_property $sram_pin arrival_min_rise]) / 2.0}]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string first "$wrapper.rdata\[" [get_full_name $pin]] == 0} {
      set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      incr count
    }
  }
  # A residual table of every phase has its read register and three holding registers on A_DOUT.
  set expected [expr {$resid_table_pattern ne "" && [regexp $resid_table_pattern "$wrapper."] ? 256 : 64}]
  if {$count != $expected} {
    lappend failures "$wrapper has $count read registers, $expected expected"
    continue
  }
  lappend advance_rows [list $wrapper [expr {$total / $count - $sram_arrival}]]
}
set advances [lmap row $advance_rows {lindex $row 1}]
if {[llength $advances] != $macro_count} {
  lappend failures "SRAM advance found for [llength $advances] of the $macro_count SRAMs"
} elseif {[tcl::mathfunc::min {*}$advances] < $clock_sram_advance} {
  lappend failures [format "SRAM advance %.3f ns is below %.3f ns" [tcl::mathfunc::min {*}$advances] $clock_sram_advance]
}

# FIGURES
set lines [list "Clock figures at the slow corner, $parasitics, [file tail $database]"]
lappend lines [format "limits: insertion delay %.3f ns, skew %.3f ns, SRAM advance at least %.3f ns" \
  $clock_insertion_target $clock_skew_target $clock_sram_advance] ""
lappend lines [format "%-9s %6s %6s %10s %9s  %s" clock sinks SRAMs insertion skew "latest and earliest sink"]
foreach row $rows {
  lassign $row clock sinks sram_sinks latest skew latest_pin earliest_pin
  lappend lines [format "%-9s %6d %6d %10.3f %9.3f  %s" $clock $sinks $sram_sinks $latest $skew $latest_pin]
  lappend lines [format "%-9s %6s %6s %10s %9s  %s" "" "" "" "" "" $earliest_pin]
}
foreach row $sram_rows {
  lassign $row clock earliest latest
  lappend lines [format "%s SRAM clock pins arrive from %.3f to %.3f ns" $clock $earliest $latest]
}
foreach row [lsort -index 0 $advance_rows] {
  lappend lines [format "SRAM advance %.3f ns, %s" [lindex $row 1] [lindex $row 0]]
}
lappend lines "" [expr {[llength $failures] ? "FAIL" : "PASS"}] {*}$failures
set report [open $figures w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
