set sdc $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set problems {}

proc fail {message} {
  puts "HANDOFF SDC FAIL: $message"
  exit 1
}

# TEXT
# The chip top has no sign-off helper, so nothing may be sourced.
if {[catch {open $sdc} file]} {
  fail "cannot open $sdc"
}
set number 0
foreach line [split [read $file] \n] {
  incr number
  if {[regexp {(^|[;\[])\s*source\s} $line]} {
    lappend problems "line $number sources a file: [string trim $line]"
  }
  if {[string first /opt/signoff $line] >= 0} {
    lappend problems "line $number names /opt/signoff: [string trim $line]"
  }
}
close $file

# DESIGN
foreach lib $::env(CHECK_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
if {[catch {read_verilog $netlist} message] || [catch {link_design gavdos_lin} message]} {
  fail "cannot read $netlist: $message"
}

# CONSTRAINTS
# Every warning counts, objects that match nothing among them. An unknown
# command stops the read with an error.
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend problems $line
  } elseif {$line ne ""} {
    puts $line
  }
}
if {$stopped} {
  lappend problems "read stopped: $error"
}
if {![llength [all_clocks]]} {
  lappend problems "no clock defined"
}

# RESULT
foreach problem $problems {
  puts "$sdc: $problem"
}
if {[llength $problems]} {
  fail $sdc
}
puts "HANDOFF SDC PASS: $sdc"
