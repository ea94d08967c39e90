# The derivative with one residual table keeps the compact derivative's
# practice, so its settings are read first.
source [file join [file dirname [file dirname [file normalize [info script]]]] compact settings.tcl]

# KIT
# The residual table is a 256x64 SRAM like the coefficient tables.
set resid_master $coef_master
set macro_lefs [list $platform_lef/$coef_master.lef]
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${coef_master}_slow_1p08V_125C.lib]

# FLOORPLAN
# 290 rows of 3,654 sites: a core of 1,753.92 x 1,096.20 um (1.600:1), and a
# die of 1,774.08 x 1,118.88 um (1,984,983 um2). A 291st row with its share
# of width comes to 1,998,707 um2, too close to the specification's die area.
set core_sites 3654
set die_area_limit 2000000.0            ;# um2, the specification's for this product
set core_rows 290
set target_utilization 0.60

# MACROS
# From the south edge up: the pairs of coefficient tables 2 and 3, then 0 and
# 1, each coefficient table on the first row boundary 90 um above its
# partner's top, then the residual table with its pins up and its channel.
# The LMS strip takes the west side north of that channel.
set resid_table_pattern {^u_resid\.}
set coef_pairs {0 1 2 3}                ;# upper and lower table of each pair, north pair first
set resid_channel 56.0                  ;# um, the residual wrapper's cells (about 25,000 um2) and the tracks at its mouth
set lms_strip 1
set lane_x0 1079.72

# CLOCK TREE
# The coefficient tables' clock pins came 0.50 to 0.53 ns ahead of their read
# registers, and the read registers of the upper pair's channel 0.25 ns after
# the median sink, which made 0.73 ns of skew. A delay buffer now holds each
# SRAM clock pin to at most 0.47 ns of advance.
set sram_advance_max 0.47

set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${coef_master}_fast_1p32V_m55C.lib]

# SPARE CELLS
set spare_group_pattern "^${spare_prefix}_(\\d+_\\d+|channel\\d+_\\d+|resid_\\d+|strip\\d+_\\d+)_"

# PINS
# The clock pin stands under the sinks' centroid (x 878 um in the first
# layout), which the LMS strip moved west, and the test ports make room east
# of it.
set clock_pin_fraction 0.495
set test_pin_span {75.0 235.0}
# The west-edge ports enter beside the LMS strip, up to 1.7 mm from the ring
# node and 0.9 mm from the interpolator and waveform stage 1, so their
# buffers stand at the pins.
set pin_buffer_ports {wave_in* ring_* ref_* sens_*}

# REGIONS
# The LMS unit's reset copy stands with it in the strip.
dict set region_patterns lms {^u_lms\.|^u_lms_reset\.}

# TIMING REPAIR
# The routes moved the SRAM clock pins against their read registers by up to
# 0.1 ns and the upper channels' registers by up to 0.3 ns (run 62), so the
# hold ECO trims the SRAM clock delay buffers on the extracted routes.
set sram_clock_trim 1
