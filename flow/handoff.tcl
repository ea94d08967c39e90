set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# One corner per session, so that each view carries its own corner's delays
# and not the slow corner's clock-to-output.
switch $corner {
  slow {
    set libs $slow_libs
  }
  typ {
    set libs [list \
      $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      {*}[lmap master [lsort -unique [list $coef_master $resid_master]] {
        file join $kit sg13g2_sram lib ${master}_typ_1p20V_25C.lib}]]
  }
  fast {
    set libs $fast_libs
  }
  default {
    error "unknown corner $corner"
  }
}

# READ FINAL LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $results/6_fill.odb

# The SDC's driving cells name the slow library, so the views are timed from a
# copy without them, as the chip top brings its own drivers. The copy is kept
# out of the hand-off folder.
set source [open $sdc_file]
set copy [file tempfile view_sdc .sdc]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $view_sdc
file delete $view_sdc

# The hand-off SDC leaves the tree to the chip, so the views are timed with
# the block's own tree propagated and its extracted wires read back, the way
# the chip sees the pins.
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff/gavdos_lin_$corner.spef
read_spef $handoff/gavdos_lin_$corner.spef

# TIMING VIEW
write_timing_model -library_name gavdos_lin_$corner $handoff/gavdos_lin_$corner.lib

# LAYOUT VIEWS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/gavdos_lin.lef
  write_verilog -remove_cells [concat $filler_masters $decap_masters] $handoff/gavdos_lin.v
  read_sdc $sdc_file
  write_sdc $handoff/gavdos_lin_func.sdc
}
