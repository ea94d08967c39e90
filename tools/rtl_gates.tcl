lassign $argv top parameters threads gates_file
set rtl_files [lrange $argv 4 end]
set_thread_count $threads

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# DESIGN
set parameter_options {}
foreach parameter $parameters {
  lappend parameter_options -parameter $parameter
}
read_rtl -top $top {*}$parameter_options {*}$rtl_files

# REGISTERS
# Equal and constant registers stay, so that both releases keep one flop for each register bit of the text and
# the checker can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *]

# GATES
# The design stops after bit blasting, in Yosys's generic cells with the kit's clock gates and SRAMs as placed.
synthesize -dump blast=$gates_file -stop_after blast
