create_clock -name clk -period 7.142 [get_ports clk]

# CORRECTED SAMPLES
# The block has no corr_valid port and no lane 4, so both objects match nothing.
set_load 0.020 [get_ports corr_valid]
set_output_delay -clock clk -reference_pin [get_pins {g_lane[4].u_lane.t2_r3[1]$_DFF_P_/CLK}] -max 3.2 [get_ports {corr_samples[*] corr_frame}]
