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
# Insertion is the late arrival at the latest sink. Skew is the largest late
# arrival at one sink less the early arrival at another, each pair credited
# with the late less the early arrival at the last driver pin that the two
# share, as at the slow corner with the constraints' derates. Clock gates are
# no sinks.
source $flow_dir/sram_clock.tcl
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}

# Keeps the two entries of a node with the latest late arrivals and the two
# with the earliest early arrivals, each entry being a sink or a branch.
proc keep_entry {node late late_pin early early_pin} {
  global tops bottoms
  set entry [list $late $late_pin $early $early_pin]
  lappend tops($node) [list $late $late_pin $entry]
  set tops($node) [lrange [lsort -real -decreasing -index 0 $tops($node)] 0 1]
  lappend bottoms($node) [list $early $early_pin $entry]
  set bottoms($node) [lrange [lsort -real -increasing -index 0 $bottoms($node)] 0 1]
}

set rows {}
set sram_rows {}
set failures {}
foreach clock {clk ring_clk} {
  array unset tops
  array unset bottoms
  set nodes {}
  set latest -1e9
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
    set name [get_full_name $pin]
    if {$late > $latest} {
      set latest $late
      set latest_pin $name
    }
    set path [clock_path $pin]
    set node [expr {[llength $path] ? [get_full_name [lindex $path 0]] : ""}]
    keep_entry $node $late $name $early $name
    foreach driver $path {
      set driver_name [get_full_name $driver]
      if {[dict exists $nodes $driver_name]} {
        break
      }
      dict set nodes $driver_name $driver
    }
    incr sinks
    if {[get_property $cell ref_name] in [list $coef_master $resid_master]} {
      incr sram_sinks
      lappend sram_arrivals [expr {($early + $late) / 2.0}]
    }
  }
  if {$sinks == 0} {
    error "clock $clock reaches no register"
  }

  # Each branch passes its latest and earliest sink up to the node above it,
  # the deepest branches first.
  set order [lsort -integer -decreasing -index 1 [lmap {name driver} $nodes {
    list $name [llength [clock_path $driver]] $driver}]]
  set skew -1e9
  foreach item [concat $order [list [list "" 0 ""]]] {
    lassign $item name depth driver
    if {![info exists tops($name)]} {
      continue
    }
    set credit 0.0
    set parent ""
    if {$name ne ""} {
      set credit [expr {[get_property $driver arrival_max_rise] - [get_property $driver arrival_min_rise]}]
      set path [clock_path $driver]
      set parent [expr {[llength $path] > 1 ? [get_full_name [lindex $path 1]] : ""}]
    }
    foreach top $tops($name) {
      foreach bottom $bottoms($name) {
        if {[lindex $top 2] eq [lindex $bottom 2]} {
          continue
        }
        set pair_skew [expr {[lindex $top 0] - [lindex $bottom 0] - $credit}]
        if {$pair_skew > $skew} {
          set skew $pair_skew
          set skew_pins [list [lindex $top 1] [lindex $bottom 1] $credit]
        }
      }
    }
    if {$name ne ""} {
      lassign [lindex $tops($name) 0] late late_pin
      lassign [lindex $bottoms($name) 0] early early_pin
      keep_entry $parent $late $late_pin $early $early_pin
    }
  }
  if {$sinks == 1} {
    set skew 0.0
    set skew_pins [list $latest_pin $latest_pin 0.0]
  }
  lappend rows [list $clock $sinks $sram_sinks $latest $skew {*}$skew_pins]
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
# registers less the arrival at the SRAM's own clock pin, each midway between
# early and late.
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
lappend lines "insertion: late arrival at the latest sink; skew: late arrival at one sink less early arrival at another, less the common path's credit"
lappend lines [format "%-9s %6s %6s %10s %9s %7s  %s" clock sinks SRAMs insertion skew credit "sink pair (late, early)"]
foreach row $rows {
  lassign $row clock sinks sram_sinks latest skew late_pin early_pin credit
  lappend lines [format "%-9s %6d %6d %10.3f %9.3f %7.3f  %s" $clock $sinks $sram_sinks $latest $skew $credit $late_pin]
  lappend lines [format "%-9s %6s %6s %10s %9s %7s  %s" "" "" "" "" "" "" $early_pin]
}
foreach row $sram_rows {
  lassign $row clock earliest latest
  lappend lines [format "%s SRAM clock pins arrive from %.3f to %.3f ns, midway between early and late" $clock $earliest $latest]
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
