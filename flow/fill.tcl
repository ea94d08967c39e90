# Decap cells take every gap that holds one, the widest first, and plain fill
# the rest. Placement blockages get plain fill only. The placer's own filling stops at a gap that no decap fits, so
# the gaps are found here. Returns the decap and fill counts.
proc fill_rows {} {
  global decap_masters filler_masters
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y [[$block getCoreArea] yMin]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [expr {([$box yMin] - $core_y) / $row_height}] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set index [expr {([$box yMin] - $core_y) / $row_height}]} \
        {$core_y + $index * $row_height < [$box yMax]} {incr index} {
      dict lappend taken $index [list [$box xMin] [$box xMax]]
    }
  }
  set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} \
    [lmap name $decap_masters {[ord::get_db] findMaster $name}]]
  set decaps 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set index [expr {([$box yMin] - $core_y) / $row_height}]
    set spans [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
    lappend spans [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      set start [expr {min($start, [$box xMax])}]
      while {$x < $start} {
        set placed 0
        foreach master $masters {
          if {$x + [$master getWidth] <= $start} {
            set decap [odb::dbInst_create $block $master DECAP_[incr decaps]]
            $decap setOrient [$row getOrient]
            $decap setLocation $x [$box yMin]
            $decap setPlacementStatus PLACED
            incr x [$master getWidth]
            set placed 1
            break
          }
        }
        if {!$placed} {
          break
        }
      }
      set x [expr {max($x, $end)}]
      set x [expr {[$box xMin] + ($x - [$box xMin] + $site - 1) / $site * $site}]
      if {$x >= [$box xMax]} {
        break
      }
    }
  }
  set before [llength [$block getInsts]]
  filler_placement -prefix FILLER_ $filler_masters
  return [list $decaps [expr {[llength [$block getInsts]] - $before}]]
}

# Decap capacitance on VDD in pF, from the measured values per cell.
proc decap_capacitance {} {
  global decap_capacitance_ff
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $decap_capacitance_ff $master]} {
      set total [expr {$total + [dict get $decap_capacitance_ff $master]}]
    }
  }
  return [expr {$total / 1000.0}]
}
