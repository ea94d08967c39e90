proc sram_arrival {pin} {
  get_property $pin arrival_max_rise
}

# With both corners loaded the early arrival is the fast corner's, so the
# slow corner's late arrival alone is compared, as the read path is timed.
proc sram_advances {} {
  set advances {}
  foreach pin [get_pins -hierarchical */A_CLK] {
    set wrapper [regsub {\.u_sram/A_CLK$} [get_full_name $pin] {}]
    set total 0.0
    set count 0
    foreach register [all_registers -clock clk -edge_triggered -clock_pins] {
      if {[string first "$wrapper.rdata\[" [get_full_name $register]] == 0} {
        set total [expr {$total + [sram_arrival $register]}]
        incr count
      }
    }
    if {$count == 0} {
      error "no read registers found for $wrapper"
    }
    dict set advances [get_full_name $pin] [list [expr {$total / $count - [sram_arrival $pin]}] [sram_arrival $pin]]
  }
  return $advances
}

proc latest_register {} {
  set latest 0.0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![string match */A_CLK [get_full_name $pin]]} {
      set latest [expr {max($latest, [sram_arrival $pin])}]
    }
  }
  return $latest
}
