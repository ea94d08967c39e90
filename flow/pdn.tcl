# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset $tm1_strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# The Metal5 straps run parallel to the rails, so they get a grid of their own. In the rails' grid the
# generator looks for a crossing layer right above the rails and stops on unconnected channels.
define_pdn_grid -name strap_grid -voltage_domains CORE
add_pdn_stripe -grid strap_grid -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset $m5_strap_offset -extend_to_boundary
add_pdn_connect -grid strap_grid -layers {Metal5 TopMetal1}

# TABLE GRID
define_pdn_grid -name table_grid -macro -cells [list $coef_master $resid_master] -grid_over_boundary
add_pdn_stripe -grid table_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid table_grid -layers {Metal4 Metal5}
add_pdn_connect -grid table_grid -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECK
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
