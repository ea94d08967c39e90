set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/macros.tcl
set_thread_count $threads
set reports $results/reports
file mkdir $reports

# READ FLOORPLAN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/1_floorplan.odb
tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp -nocase -line {^.*not found.*$} $sdc_log missing]} {
  error "SDC names an object that does not exist: $missing"
}
source $rc_file
set_dont_use $dont_use
set_opt_config -keep_logic 1
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_effort $place_effort

# Placement and repair add buffers and tie cells outside every region, and the
# legalizer keeps such cells out of all regions. A new cell therefore joins a
# group when all its neighbours belong to it. A new cell whose loads all lie in
# one channel joins that channel too, whatever drives it: otherwise the reset
# and scan enable trees enter each channel with some 50 nets instead of a few.
# Cells of the netlist are left alone, because a multiplexer drawn into a
# channel brings all its inputs through the mouth.
proc adopt_new_cells {} {
  global netlist_cells
  set block [ord::get_db_block]
  set table_groups [dict create]
  foreach inst [$block getInsts] {
    set key [table_key $inst]
    if {$key ne ""} {
      dict set table_groups $inst [$block findGroup $key]
    }
  }
  set channels [lmap name [dict keys [pin_channels]] {$block findGroup $name}]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [dict exists $netlist_cells [$inst getName]]} {
        continue
      }
      set neighbours {}
      set loads {}
      set port 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set output [$iterm isOutputSignal]
        if {[llength [$net getBTerms]]} {
          set port 1
          if {$output} {
            lappend loads port
          }
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $table_groups $neighbour]} {
            set group [dict get $table_groups $neighbour]
          } else {
            set group [$neighbour getGroup]
          }
          lappend neighbours $group
          if {$output && [$other isInputSignal]} {
            lappend loads $group
          }
        }
      }
      set neighbours [lsort -unique $neighbours]
      set loads [lsort -unique $loads]
      set group ""
      if {[llength $neighbours] == 1 && $neighbours ne "NULL" && !($port && $neighbours in $channels)} {
        set group $neighbours
      } elseif {[llength $loads] == 1 && $loads in $channels} {
        set group $loads
      }
      if {$group ne ""} {
        $group addInst $inst
        incr adopted
        set changed 1
      }
    }
  }
  puts "Cells given to the group of their neighbours: $adopted"
}

# SPARE CELLS
source $flow_dir/spares.tcl

# FIRST PLACEMENT
set netlist_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set netlist_cells [$inst getName] 1
}
global_placement -timing_driven -density $place_density -random_seed $place_seed
adopt_new_cells

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# FINAL PLACEMENT
tee -variable place_log [list global_placement -incremental -timing_driven -density $place_density \
  -random_seed $place_seed]
adopt_new_cells
global_connect

# PLACEMENT CHECKS
check_srams
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 4]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# PORT BUFFERS AND DESIGN REPAIR
# Timing at this stage is judged after buffering, since the reset and the
# grant nets reach thousands of pins and are not buffered by synthesis.
buffer_ports -inputs -outputs

# Port buffering skips scan_out, which case analysis holds at 0, so each
# scan_out gets its buffer here, after the placement that it must not move.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $scan_port_buffer_master]
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} {
    continue
  }
  set port_net [$port getNet]
  set chain [regsub -all {[^0-9]} [$port getName] {}]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  set buffered_net [odb::dbNet_create $block scan_out_buffered_$chain]
  $port disconnect
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered_net
  $port connect $buffered_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [[$buffer getBBox] dy]}]
  $buffer setPlacementStatus PLACED
}
# PORT BUFFERS AT THE PINS
# Where the ports enter far from their logic, each port buffer is moved to its
# pin, so that the wire from the pin is short and repair buffers the rest of
# the way. A buffer in a unit's region joins its group, since the legalizer
# would push it out of the region otherwise. The net from the pin is kept from
# repair, which once replaced such a buffer by one 800 um away.
set pin_buffers {}
if {[llength $pin_buffer_ports]} {
  foreach port [$block getBTerms] {
    set listed 0
    foreach pattern $pin_buffer_ports {
      if {[string match $pattern [$port getName]]} {
        set listed 1
      }
    }
    if {!$listed || [$port getNet] eq "NULL"} {
      continue
    }
    set buffers [lmap iterm [[$port getNet] getITerms] {$iterm getInst}]
    if {[llength $buffers] != 1 || ![string match sg13g2_buf_* [[[lindex $buffers 0] getMaster] getName]]} {
      continue
    }
    set buffer [lindex $buffers 0]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [[$buffer getMaster] getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$port getNet] setDoNotTouch 1
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [$block findGroup [$region getName]] addInst $buffer
        }
      }
    }
    lappend pin_buffers $buffer
  }
  puts "Port buffers moved to their pins: [llength $pin_buffers]"
}
estimate_parasitics -placement
repair_design -pre_placement
repair_timing -setup -skip_size_down
adopt_new_cells
detailed_placement
global_connect

# Once legal, the buffers at the pins are fixed, because timing repair at the
# clock tree moved them up to 470 um towards their loads.
foreach buffer $pin_buffers {
  $buffer setPlacementStatus FIRM
}

# INPUT PORT NETS
# Repair after the tree once took the buffer off rst_n and left the reset
# bypass mux on the port, which sign-off refuses. Every input port net that
# ends on a single cell here is therefore kept from the repairs of the tree
# and global route stages, up to the antenna repair.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}

# PORT NAMES
# Synthesis ties every scan_out to one constant net named after scan_out[0].
# Once each port has its own buffered net, a net that still carries a port's
# name without reaching the port is renamed, since a netlist reader then takes
# it for the port's own net, with the tie as a second driver.
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && $net ne [$port getNet]} {
    $net rename constant_[regsub -all {[^A-Za-z0-9]+} [$port getName] _]
    puts "Net [$port getName] no longer reaches its port, renamed [$net getName]"
  }
}

# TIMING
estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose}
set report [open $reports/2_place_check_setup.rpt w]
puts $report $setup_log
close $report
if {[regexp -line {^.*unconstrained.*$} $setup_log unconstrained]} {
  error "unconstrained endpoints: $unconstrained"
}
tee -file $reports/2_place_summary.rpt {report_worst_slack -max -digits 3}
tee -file $reports/2_place_summary.rpt -append {report_tns -max -digits 3}
tee -file $reports/2_place_summary.rpt -append {report_design_area}
tee -file $reports/2_place_paths.rpt {report_checks -path_delay max -group_path_count 20 \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 3}
tee -file $reports/2_place_endpoints.rpt {report_checks -path_delay max -group_path_count 200 \
  -endpoint_path_count 1 -format end -digits 3}
set overflow [lindex [regexp -all -inline -line {^.*[Oo]verflow.*$} $place_log] end]
set report [open $reports/2_place_overflow.rpt w]
puts $report $overflow
close $report

# SAVE
write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
