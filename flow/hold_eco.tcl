set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads
set reports $results/reports
file mkdir $reports

# READ ROUTE
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $results/4_route.odb
source $flow_dir/rc.tcl
set_dont_use $dont_use
set_opt_config -keep_logic 1

# HOLD AT THE FAST CORNER
# The port budgets are taken from the register nearest the clock's mean
# arrival, so the constraints are read once the routes are extracted, as
# sign-off reads them, and timing takes the extraction back from its SPEF
# file. Sign-off's fast corner also sees 12 % less wire capacitance than this
# extraction, so the repair keeps a margin.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/4_hold_input.spef
read_spef $results/4_hold_input.spef
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp -nocase -line {^.*not found.*$} $sdc_log missing]} {
  error "SDC names an object that does not exist: $missing"
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# SRAM CLOCK TRIM
# The tree stage sets each SRAM clock pin ahead of its read registers on the
# placement estimate, which the routes move by 0.1 to 0.3 ns. On the
# extracted routes, an SRAM clock pin that misses its window (the least
# advance, and the skew target against the latest register, each with a margin
# for the fill and the repairs that follow) has its delay buffer resized or
# taken out, whichever leaves the pin the most room. The window is set on the
# clock figures: the advance midway between early and late arrival, which with
# the constraints' symmetric derates is the late arrival over 1.05, and the
# skew as the late arrival at the latest register less the pin's early
# arrival at the slow corner (0.95 / 1.05 of its late one), less the credit
# of the path that the two share. The advance protects the read path, so a
# size that leaves it short counts below every size that keeps it.
set trimmed {}
set trim_nets {}
if {$sram_clock_trim} {
  source $flow_dir/sram_clock.tcl
  proc trim_room {pin} {
    global least clock_skew_target sram_trim_margin
    set advance [expr {[lindex [dict get [sram_advances] $pin] 0] / 1.05}]
    set skew [sram_skew $pin]
    set room [expr {min($advance - $least, $clock_skew_target - $sram_trim_margin - $skew)}]
    if {$advance < $least} {
      set room [expr {$advance - $least - 1.0}]
    }
    return [list $advance $skew $room]
  }
  set least [expr {$clock_sram_advance + $sram_trim_margin}]
  set trim_report [open $reports/4_hold_sram_trim.rpt w]
  foreach pin [dict keys [sram_advances]] {
    lassign [trim_room $pin] advance skew room
    set iterm [$block findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    set buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$room >= 0 || $buffer eq "NULL" || ![string match sram_clock* [$buffer getName]]} {
      puts $trim_report [format "%-40s advance %.3f ns, skew %.3f ns, room %+.3f ns, kept" $pin $advance \
        $skew $room]
      continue
    }
    set original [[$buffer getMaster] getName]
    set best [list $original $room]
    $buffer setDoNotTouch 0
    foreach size $sram_clock_buffer_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set size_room [lindex [trim_room $pin] 2]
      if {$size_room > [lindex $best 1]} {
        set best [list $size $size_room]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $input_net
    set bypass_room [lindex [trim_room $pin] 2]
    if {$bypass_room > [lindex $best 1]} {
      set best [list none $bypass_room]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      lappend trim_nets $input_net
    } else {
      $iterm disconnect
      $iterm connect $output_net
      $buffer setDoNotTouch 1
      if {[lindex $best 0] ne $original} {
        lappend trimmed $buffer
      }
    }
    lassign [trim_room $pin] advance skew room
    puts $trim_report [format "%-40s advance %.3f ns, skew %.3f ns, room %+.3f ns, delay %s (was %s)" $pin \
      $advance $skew $room [lindex $best 0] $original]
  }
  puts $trim_report [format "latest register %.3f ns late, skew at most %.3f ns, advance at least %.3f ns" \
    [lindex [latest_register_pin] 1] [expr {$clock_skew_target - $sram_trim_margin}] $least]
  close $trim_report
}

# SLEW AND CAPACITANCE
# A constant net of the reset ties left one pin 17 ps over its slew limit at
# sign-off's slow corner, whose wires carry 12 % more capacitance than this
# extraction, so the repair keeps a margin.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# HOLD
tee -file $reports/4_hold_before.rpt {report_checks -path_delay min -corner fast -group_path_count 5 -digits 3}
repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down

# SETUP
# Where a hold cell has slowed a path past its setup, as on an input that
# crosses the table column, the path is repaired on the same terms, and hold
# once more after it.
if {$eco_setup_repair} {
  tee -file $reports/4_hold_setup_before.rpt {report_checks -path_delay max -corner slow -group_path_count 5 -digits 3}
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down
}
set added {}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend added $inst
    incr resized
  }
}

# PLACE AND ROUTE THE NEW CELLS
# Only new and resized cells may move, and each net that reaches one is routed
# again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "SIGNAL" || $inst in $trimmed)} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $trim_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/4_hold_drc.rpt -verbose 0
set drc [open $reports/4_hold_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $drc]]]
close $drc
set report [open $reports/4_hold_summary.rpt w]
puts $report "cells added [expr {[llength $added] - $resized}], resized $resized"
puts $report "nets routed again [dict size $touched]"
puts $report "router violations $markers"
close $report

# SAVE
write_db $results/4_hold.odb
write_def $results/4_hold.def
