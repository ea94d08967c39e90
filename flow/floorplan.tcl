set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

# READ DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# The timer only warns when an SDC name matches nothing, so the flow stops on it here.
tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp -nocase -line {^.*not found.*$} $sdc_log missing]} {
  error "SDC names an object that does not exist: $missing"
}
source $rc_file
set_dont_use $dont_use

# SYNTHESIS BUFFERS
# Synthesis strings the reset and other wide nets through chains of buffers
# sized without wires. They are all taken out here, before any clock tree
# exists, and repair after placement buffers those nets again by location.
remove_buffers

# DIE AND CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set core_site [$lib findSite $site]
  }
}
lassign $core_margin margin_x margin_y
set core_x0 [expr {round($margin_x * $dbu)}]
set core_y0 [expr {round($margin_y * $dbu)}]
set core_x1 [expr {$core_x0 + $core_sites * [$core_site getWidth]}]
set core_y1 [expr {$core_y0 + $core_rows * [$core_site getHeight]}]
set die_area [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]]
set core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
initialize_floorplan -site $site \
  -die_area [lmap value $die_area {expr {$value / double($dbu)}}] \
  -core_area [lmap value $core_area {expr {$value / double($dbu)}}]
foreach {layer pitches} $tracks {
  lassign $pitches x_pitch y_pitch x_offset y_offset
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# SCAN FLOPS
source $flow_dir/scan_replace.tcl

# MACROS
source $flow_dir/macros.tcl
place_srams
check_srams
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# POWER GRID
source $flow_dir/pdn.tcl

# REGIONS AND PINS
source $flow_dir/regions.tcl
source $flow_dir/pins.tcl

# SAVE
report_design_area
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
