set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return ""
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# FLOPS BY CLOCK DOMAIN
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "[plain_name $inst] is clocked from '$port', neither clk nor ring_clk"
  }
  dict lappend domains $port $inst
}

# SYNCHRONIZER FIRST STAGES
set first_stages {}
foreach inst [concat {*}[dict values $domains]] {
  set name [plain_name $inst]
  if {![regexp $scan_sync_pattern $name]} {
    continue
  }
  set module [string range $name 0 [string last . $name]]
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  foreach load [$q_net getITerms] {
    set other [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$other getMaster] getName]] &&
        [string first $module [plain_name $other]] == 0} {
      lappend first_stages $inst
    }
  }
}

# Orders flops along a U: north through the west half of their area, south through the east half.
proc chain_order {insts} {
  global scan_band dbu
  set band [expr {round($scan_band * $dbu)}]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend keyed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set middle [expr {[llength $keyed] / 2}]
  set west [lrange $keyed 0 [expr {$middle - 1}]]
  set east [lrange $keyed $middle end]
  set order {}
  foreach half [list $west $east] direction {1 -1} {
    set rows {}
    foreach item $half {
      lassign $item inst x y
      set row [expr {$direction * ($y / $band)}]
      set along [expr {($row % 2 == 0) ? $x : -$x}]
      lappend rows [list $inst $row $along]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $rows]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# CHAINS
set clock_chains [expr {$scan_chain_count - 1}]
set clk_flops [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [dict get $domains clk]]
set total [llength $clk_flops]
set chains [dict create]
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set first [expr {$chain * $total / $clock_chains}]
  set last [expr {($chain + 1) * $total / $clock_chains - 1}]
  dict set chains $chain [list clk [chain_order [lrange $clk_flops $first $last]]]
}
dict set chains $scan_ring_chain [list ring_clk [chain_order [dict get $domains ring_clk]]]

# No chain may end on a synchronizer's first stage, so such a flop trades places with the nearest earlier one.
dict for {chain entry} $chains {
  lassign $entry clock flops
  set end [expr {[llength $flops] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {[lindex $flops $index] ni $first_stages} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$index != $end} {
    set flop [lindex $flops $index]
    set flops [linsert [lreplace $flops $index $index] end $flop]
    dict set chains $chain [list $clock $flops]
  }
}

# STITCH
set scan_master [[ord::get_db] findMaster $scan_gate_master]
set report [open $results/scan_chains.txt w]
dict for {chain entry} $chains {
  lassign $entry clock flops
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_q_[$flop getId]]
      [$flop findITerm Q] connect $net
    }
  }

  # scan_out is gated by scan_en, so it stays 0 in functional mode.
  set out_port [$block findBTerm scan_out\[$chain\]]
  set old_net [$out_port getNet]
  $out_port disconnect
  set gate [odb::dbInst_create $block $scan_master scan_out_gate_$chain]
  set out_net [odb::dbNet_create $block scan_out_net_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm X] connect $out_net
  $out_port connect $out_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  $gate setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * [[$gate getBBox] dy]}]
  $gate setPlacementStatus PLACED

  # Drop the tie-off that drove the port before.
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  }

  puts $report "chain $chain clock $clock length [llength $flops] in scan_in\[$chain\] out scan_out\[$chain\]"
  foreach flop $flops {
    puts $report "  [plain_name $flop]"
  }
  puts "Scan chain $chain: $clock, [llength $flops] flops"
}
close $report

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
