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
  lindex [latest_register_pin] 1
}

proc latest_register_pin {} {
  set latest 0.0
  set latest_pin ""
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![string match */A_CLK [get_full_name $pin]] && [sram_arrival $pin] > $latest} {
      set latest [sram_arrival $pin]
      set latest_pin $pin
    }
  }
  return [list $latest_pin $latest]
}

# CLOCK PATHS
# The clock path of a pin is the chain of driver pins above it, from the
# driver of its own net up to the last cell below the clock port. Two sinks
# share their path down to the last driver pin that both chains hold.
proc clock_driver {pin} {
  global clock_drivers
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    error "clock pin [get_full_name $pin] has no net"
  }
  set name [get_full_name $net]
  if {![info exists clock_drivers(${name})]} {
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    set clock_drivers($name) $driver
  }
  return $clock_drivers($name)
}

proc clock_path {pin} {
  global clock_paths
  set driver [clock_driver $pin]
  if {$driver eq ""} {
    return {}
  }
  set name [get_full_name $driver]
  if {![info exists clock_paths($name)]} {
    set input ""
    foreach candidate [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[sta::is_clock $candidate]} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      error "clock driver $name has no clock input"
    }
    set clock_paths($name) [concat [list $driver] [clock_path $input]]
  }
  return $clock_paths($name)
}

# Late arrival at the last pin that the clock paths of two pins share, zero
# where they part at the port.
proc common_arrival {pin_a pin_b} {
  set path_b [lmap driver [clock_path $pin_b] {get_full_name $driver}]
  foreach driver [clock_path $pin_a] {
    if {[get_full_name $driver] in $path_b} {
      return [get_property $driver arrival_max_rise]
    }
  }
  return 0.0
}

# Skew of an SRAM clock pin against the latest register, as the clock figures
# take it at the slow corner: the register's late arrival less the pin's early
# one (0.95 / 1.05 of its late arrival under the constraints' derates), less
# the credit of the path that the two share. The paths are traced afresh,
# since the callers change the tree between calls.
proc sram_skew {name} {
  global clock_drivers clock_paths
  array unset clock_drivers
  array unset clock_paths
  lassign [latest_register_pin] latest_pin latest
  foreach pin [get_pins -hierarchical */A_CLK] {
    if {[get_full_name $pin] eq $name} {
      return [expr {$latest - [sram_arrival $pin] * 0.95 / 1.05 - [common_arrival $latest_pin $pin] * 0.10 / 1.05}]
    }
  }
  error "no SRAM clock pin $name"
}
