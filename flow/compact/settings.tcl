# FLOORPLAN
# The core's height is the table column's: four facing pairs of 73 rows, three
# gap rows and six rows over the column for its keep-out and the supply
# straps. The width keeps 1.6:1. With the core margin the die is 1,844.16 x
# 1,160.46 um (2,140,074 um2). A 302nd row would still fit the specification's
# die area (2,147,045 um2 at this width), a 303rd would not (2,154,016 um2).
set core_sites 3800                    ;# 1,824.00 um
set core_rows 301                      ;# 1,137.78 um
set target_utilization 0.62            ;# cells and SRAMs over the core

# MACROS
# The coefficient table stands on the first row boundary 90 um above the
# residual table's top (a channel of 90.62 um). Measured the mainline's way,
# from a row boundary, the channel would be 94.40 um and each pair 74 rows.
set wave_band_rows 6                   ;# keep-out and straps over the column
set south_strip 0.0                    ;# none: the ring node sits east of the column
set lane_x0 1209.72
set channel_from_table_top 1

# PINS
# Only Metal5 crosses the tables, so the west-edge ports are on Metal5. The
# reserve at the north-east corner holds revision B's 72 wave_out pins at two
# Metal2 tracks (68.2 um) and leaves every lane its own stretch of the north
# edge. Lane 3 keeps 37 um of it, so its corr pins stand 2.4 um apart.
set west_pin_layer Metal5
set revb_north_span 120.0
set corr_lane3_over_lane2 0
set test_pin_origin column             ;# the column reaches the south edge
set test_pin_span {10.0 170.0}
set clock_pin_fraction 0.57            ;# under the clock sinks' centroid, in the LMS strip

# REGIONS
# The band over the column is too low for the wave stages, so each gets a box
# of its own at the north edge.
set wave_region_rows 16                ;# 60.48 um

# CLOCK TREE
# The read registers of one table pair arrive up to 0.13 ns apart, which
# leaves some SRAM clock pins a window of 30 to 40 ps between the least
# advance and the skew bound. A delay buffer therefore takes the size that
# fits it best.
set sram_clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# TIMING REPAIR
# Hold repair on the sensor inputs, which cross the table column to the
# interpolator, left a 0.65 ns delay cell on sens_valid's path and missed its
# setup by 42 ps at sign-off, so the hold ECO repairs setup too.
set eco_setup_repair 1
