# -----------------------------------------------------------------------------
# block_unmatched.sdc  Func SDC naming a missing port, test_mode left free
# -----------------------------------------------------------------------------
create_clock -name clk -period 1176 [get_ports {clk}]

# Functional mode: scan shift off
set_case_analysis 0 [get_ports {scan_en}]

set_input_delay -clock clk -max 400 [get_ports {d scan_in enq_valid}]
set_input_delay -clock clk -min 0 [get_ports {d scan_in}]
set_output_delay -clock clk -max 400 [get_ports {q}]
set_output_delay -clock clk -min 0 [get_ports {q}]
