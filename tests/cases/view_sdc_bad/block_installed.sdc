# -----------------------------------------------------------------------------
# block_installed.sdc  Func SDC that leans on the sign-off installation
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

create_clock -name clk -period 1176 [get_ports {clk}]

# Functional mode: scan shift and the reset bypass off
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {d scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {d scan_in}]
set_output_delay {*}$outside -max 400 [get_ports {q}]
set_output_delay {*}$outside -min 0 [get_ports {q}]

# Flow: scan_en free, its setup left out
set_false_path -setup -from [get_ports {scan_en}]
