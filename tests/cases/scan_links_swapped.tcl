lassign $argv netlist_in chain_list netlist_out

set chain 1
set first_position 100
set second_position 400

# FLOPS OF THE CHAIN
set flops {}
set current -1
set file [open $chain_list]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} {
    continue
  }
  if {$current == $chain && [string trim $line] ne ""} {
    lappend flops [string trim $line]
  }
}
close $file
if {[llength $flops] <= $second_position} {
  error "chain $chain has [llength $flops] flops, too few to cut at $second_position"
}

set file [open $netlist_in]
set text [read $file]
close $file

# Returns the first and last index of the net on the flop's SCD pin.
proc scan_data_net {text flop} {
  set start [string first "\\$flop " $text]
  if {$start < 0} {
    set start [string first " $flop (" $text]
  }
  if {$start < 0} {
    error "flop $flop is not in the netlist"
  }
  set end [string first ";" $text $start]
  set pin [string first ".SCD(" $text $start]
  if {$pin < 0 || $pin > $end} {
    error "flop $flop has no SCD connection"
  }
  set first [expr {$pin + 5}]
  set close [string first ")" $text $first]
  if {[string index $text $first] eq "\\"} {
    set close [string first ")" $text [string first " " $text $first]]
  }
  return [list $first [expr {$close - 1}]]
}

# SWAP TWO LINKS
# Flop A takes the link that fed flop B and the other way round. The flops between them close into a
# loop, and the chain is shorter by their number.
set first_flop [lindex $flops $first_position]
set second_flop [lindex $flops $second_position]
lassign [scan_data_net $text $first_flop] first_start first_end
lassign [scan_data_net $text $second_flop] second_start second_end
set first_net [string range $text $first_start $first_end]
set second_net [string range $text $second_start $second_end]

# The later span is replaced first, so the earlier one keeps its indices.
if {$first_start < $second_start} {
  set text [string replace $text $second_start $second_end $first_net]
  set text [string replace $text $first_start $first_end $second_net]
} else {
  set text [string replace $text $first_start $first_end $second_net]
  set text [string replace $text $second_start $second_end $first_net]
}

set file [open $netlist_out w]
puts -nonewline $file $text
close $file
puts "chain $chain: $first_flop takes [string trim $second_net], $second_flop takes [string trim $first_net]"
