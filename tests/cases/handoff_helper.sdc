create_clock -name clk -period 7.142 [get_ports clk]

# CORRECTED SAMPLES
# The budget still takes its reference pin from the sign-off helper.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_output_delay {*}$core_clock -max 3.2 [get_ports {corr_samples[*] corr_frame}]
