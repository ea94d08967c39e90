# DESIGN AND KIT
set design gavdos_lin
set results $::env(FLOW_RESULTS)
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# The platform's LEF views are the ones sign-off reads. The kit's own technology
# LEF names its TopMetal1 via rule differently, and a DEF made with it does not
# load there.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lef $platform_lef/sg13g2_stdcell.lef
set coef_master RM_IHPSG13_1P_256x64_c2_bm_bist
set resid_master RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_lefs [list $platform_lef/$coef_master.lef $platform_lef/$resid_master.lef]
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${coef_master}_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${resid_master}_slow_1p08V_125C.lib]
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# FLOORPLAN
set site CoreSite
set core_sites 4196                    ;# 2,014.08 um
set core_rows 333                      ;# 1,258.74 um
set core_margin {10.08 11.34}          ;# x: 21 sites, y: 3 rows
set growth_scan 0.12
set growth_repair 0.18
set target_utilization 0.50
set min_signal_layer Metal2
set max_signal_layer Metal5
set tracks {
  Metal1    {0.48 0.42 0.0 0.0}
  Metal2    {0.48 0.42 0.0 0.0}
  Metal3    {0.48 0.42 0.0 0.0}
  Metal4    {0.48 0.42 0.0 0.0}
  Metal5    {0.48 0.42 0.0 0.0}
  TopMetal1 {2.28 2.28 1.46 1.46}
}

# MACROS
set phase_top_to_bottom {0 1 2 3}
set wave_band_rows 16                  ;# 60.48 um, room for the wave_in pins
set macro_phase_regex {\[?([0-3])\]?[^0-9]*$}
set resid_table_pattern {}             ;# a residual table of every phase, by instance name; none here
set lms_strip 0                         ;# 1: the LMS unit takes the west side over the table column
set pin_buffer_ports {}                 ;# ports whose buffers stand at their pins; none here
set pin_channel 90.0                   ;# shared by a pair, about 280 nets leave it on Metal3 and Metal5
set channel_from_table_top 0           ;# 0: the channel's floor is a row boundary, the table stands under it
set south_strip 60.0                   ;# ring node and its 111 west-edge ports
set macro_halo_x 5.0
set west_corridor 20.16                ;# 42 sites of upright tracks for the write buses past the tables' west ends
set macro_halo_y 3.78

# PINS
set pin_layer_ns Metal2
set pin_layer_ew Metal3
set west_pin_layer Metal3
set wave_pin_pitch 0.84
set revb_north_span 300.0
set clock_pin_fraction 0.45
set test_pin_origin die                ;# die: from the west die corner; column: from the table column's east edge
set test_pin_span {40.0 200.0}         ;# um, under the south strip
set corr_lane3_over_lane2 1            ;# lane 3 lies under the revision B span

# POWER GRID
set rail_width 0.44
set m5_strap_width 2.2
set m5_strap_pitch 75.6
set m5_strap_offset 13.23                ;# 3.5 rows, midway between two rails
set tm1_strap_width 2.2
set tm1_strap_pitch 75.6
set tm1_strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 14.0
set macro_strap_offset 4.0

# REGIONS
set region_density 0.55
set region_step 10.0
set lane_x0 1189.72                     ;# um, where the lanes start, so that the pins over them keep their places
set region_patterns {
  lane0  {^g_lane\[0\]\.}
  lane1  {^g_lane\[1\]\.}
  lane2  {^g_lane\[2\]\.}
  lane3  {^g_lane\[3\]\.}
  interp {^u_interp\.|^u_arbiter\.}
  lms    {^u_lms\.}
  south  {^u_ring_node\.|^u_ring_reset\.|^u_ring_core\.u_xreq_sync\.}
  wave1  {^wave_stage1}
  wave2  {^wave_stage2}
}
set wave_region_rows 0                 ;# 0: the wave regions fill the band over the column

# SCAN
set scan_enable_port scan_en
set scan_chain_count 8
set scan_ring_chain 7
set scan_sync_pattern {^u_core_reset\.|^u_ring_reset\.|_sync\.}
set scan_gate_master sg13g2_and2_1
set scan_port_buffer_master sg13g2_buf_4
set scan_band 15.0

# SPARE CELLS
set spare_prefix spare
set spare_pitch 150.0                   ;# um, upper bound of the grid pitch in x and y
set spare_reach 150.0                   ;# um, Manhattan, from any register to a group
set spare_masters {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
  sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_nand4_1 sg13g2_nor4_1 sg13g2_dfrbpq_1}
set west_spare_masters {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_mux2_1 sg13g2_nand4_1 sg13g2_nor4_1
  sg13g2_dfrbpq_1}                      ;# pin channels and south strip
set spare_high_pins {RESET_B}
set spare_clock_pins {CLK}
set spare_clock_net clk
set spare_tie_fanout 8                  ;# Liberty fanout limit
set spare_group_pattern "^${spare_prefix}_(\\d+_\\d+|channel\\d+_\\d+|south_\\d+)_"

# PLACEMENT
set place_density 0.75
set place_effort high
set place_seed 1

# CLOCK TREE
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${coef_master}_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/${resid_master}_fast_1p32V_m55C.lib]
set clock_trunk_layers Metal4-Metal5
set clock_cluster_size 8               ;# Liberty fanout limit
set clock_insertion_target 2.7
set clock_skew_target 0.6
# The tree builder's bound lies 0.15 ns under the skew target. At 0.6 the
# leaves in the pin channels, behind the table wrappers' gates among them, ended
# up to 0.1 ns later after routing than the builder's estimate, and the skew
# over every register and SRAM clock pin reached 0.660 ns. At 0.35 the whole
# tree came later, and the SRAM clock pins no longer reached 0.368 ns of advance.
set clock_tree_skew 0.45
set clock_sram_advance 0.368            ;# ns, SRAM clock pin ahead of its read registers, the least of release 1.2
set sram_advance_margin 0.05           ;# ns, kept over it at the tree for the repairs and routes that follow
set clock_sink_slew 0.16                ;# ns at the slow corner, keeps every clock pin under 150 ps at typical
set sram_clock_buffer sg13g2_buf_4
set sram_clock_buffer_sizes {}           ;# sizes that a delay buffer may take; none: it stays as inserted
set sram_delay_buffers 2               ;# at most, in front of one SRAM clock pin
set sram_advance_max 0.55              ;# ns, above it an SRAM clock pin gets a delay buffer
set sram_skew_bound 0.55                ;# ns below the latest register, inside the 0.6 ns skew target
set trunk_rule_width *2
set trunk_rule_spacing *2

# TIMING REPAIR
set hold_margin 0.03
set sram_hold_margin 0.1
set route_hold_margin 0.06
set route_slew_margin 40               ;# percent
set eco_hold_margin 0.05               ;# ns, on extracted routes
set eco_slew_margin 20                 ;# percent, on extracted routes
set eco_setup_margin 0.05              ;# ns, kept in hand by revision B's repair for the routes that follow it
set eco_setup_repair 0                 ;# 1: the hold ECO also repairs setup on extracted routes
set sram_clock_trim 0                  ;# 1: the hold ECO resizes SRAM clock delay buffers on extracted routes
set sram_trim_margin 0.03              ;# ns, kept at the trim for the fill and the routes that follow

# ROUTING
# The detailed router takes seconds here, so the reserves that speed it up on
# crowded Metal2 and Metal3 are kept small. At 0.65 and 0.50 the edge of the
# SRAM column kept up to 750 tracks of overflow.
set route_layer_adjustments {
  Metal2 0.20
  Metal3 0.20
  Metal4 0.15
  Metal5 0.15
}
set column_layer_adjustments {
  Metal2 0.0
  Metal3 0.2
}
set mouth_depth 60.0                   ;# free strip at the channel mouths
set gcell_tracks 15                     ;# gcell size in pitches of the lowest signal layer
set route_overflow_limit 500           ;# tracks, about 0.03 % of the routing resource
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# FINISHING
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set decap_capacitance_ff {sg13g2_decap_8 35.47 sg13g2_decap_4 17.92}   ;# VDD to VSS at typical, make decap-capacitance

# METAL FILL
# The platform's fill rules, with denser shapes on Metal2 to Metal5. Its own
# 5 x 2 um shapes, 1.2 um apart and 1.0 um from wires, left Metal2 to Metal5
# at 27 to 34 % over the die against the kit's least of 35 %, and Metal2 and
# Metal3 at 21 % in the windows over the lanes against 25 %. The compact
# derivative, with its denser logic, needs the smaller shapes and spaces on
# Metal2 and Metal3, down to the kit's least fill width (1 um) and space to a
# wire (0.42 um). TopMetal2 belongs to the chip and gets none.
set fill_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
set fill_chip_layers {TopMetal2}
set fill_shapes {
  Metal2 {width {5.0 2.0 1.0} height {5.0 2.0 1.0} space_to_fill 0.5 space_to_non_fill 0.42}
  Metal3 {width {5.0 2.0 1.0} height {5.0 2.0 1.0} space_to_fill 0.5 space_to_non_fill 0.42}
  Metal4 {width {5.0 3.0 1.5} height {5.0 3.0 1.5} space_to_fill 0.6 space_to_non_fill 0.6}
  Metal5 {width {5.0 3.0 1.5} height {5.0 3.0 1.5} space_to_fill 0.6 space_to_non_fill 0.6}
}
# Wires of paths with less than this slack without the fill keep the fill
# further away. At 0.42 um from every wire the fill took 0.087 ns from
# revision B's corr outputs at 3.9 ns in the router's extraction.
set fill_keepout_slack 0.25             ;# ns, router's extraction without fill
# TopMetal1 is left out of the keep-out, so that its fill depends on the
# supply straps alone and revision B's equals the base's, which sign-off's
# frozen check holds it to.
set fill_keepout 1.5                    ;# um from the wire's edge, on its own layer and those next to it
set fill_layer_order {Metal1 Metal2 Metal3 Metal4 Metal5}

# VARIANT
# A variant of the flow, such as the compact derivative, keeps the settings that differ in a folder of its own,
# read after these.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source [file join [file dirname [file normalize [info script]]] $::env(FLOW_VARIANT) settings.tcl]
}
