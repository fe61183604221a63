# -----------------------------------------------------------------------------
# htc.sdc  Block top constraints, func and shift modes
# -----------------------------------------------------------------------------
# Units are the kit's: ps and fF. SIGNOFF_MODE selects func or shift; the
# flow sets neither, which times func, leaves scan_en free and times no
# path from test_mode.
# HTC_VIEW_SDC=1 leaves out the drivers.
source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set view [expr {[info exists ::env(HTC_VIEW_SDC)] && $::env(HTC_VIEW_SDC)}]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set period [expr {$mode eq "shift" ? 10000 : 1176}]
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test control
# -----------------------------------------------------------------------------
if {$mode eq "func"} {
  # Functional mode: scan shift and the reset bypass are off
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: chains shift and every clock gate is held open
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {!$view} {
  # Flow: scan_en stays free so that the shift paths get hold repair. It
  # changes only in shift mode, which sign-off times at 10 ns in its own
  # mode, so its setup at the functional period is left out here; the
  # slices' views carry a scan_en setup of about 2 ns, and repair after the
  # tree otherwise spent its passes on the four slice pins (-2,571 ps).
  set_false_path -setup -from [get_ports scan_en]

  # test_mode is set before a test and held through it, and func and shift
  # both hold it by case analysis, so no sign-off mode times a path from
  # it and this exception, read in the flow's mode alone, hides none.
  # Left free, its input budget to the slices' test_mode pins set the
  # worst slack after the tree (-864 ps) and took every repair pass.
  set_false_path -from [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Derates, drive and load
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

if {!$view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# clk to reg_clk
# -----------------------------------------------------------------------------
# The register port crosses by toggle flags through two-flop synchronizers,
# and the request fields and read data are held until the synchronized flag
# has arrived. Each crossing path is bounded by one clk period, so the held
# bits settle before the flag that qualifies them, two clk edges later.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
set resets [get_ports {rst_n reg_rst_n}]

# rst_n and reg_rst_n assert asynchronously at the reset synchronizers and
# at the test-mode bypass; one clk period bounds their spread across them
set_max_delay 1176 -ignore_clock_latency -from $resets

# An asynchronous input has no hold relation to either clock
set_false_path -hold -from $resets

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
set outside [at_mean_arrival clk]
set outside_register [at_mean_arrival reg_clk]
set register_port [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
set clocked_inputs [delete_from_list [all_inputs] [get_ports {clk reg_clk rst_n reg_rst_n}]]
set clk_inputs [delete_from_list $clocked_inputs $register_port]
set clk_outputs [delete_from_list [all_outputs] $register_port]

if {$mode eq "shift"} {
  # The chain of the register port's flops shifts on reg_clk (flow/htc
  # config.mk, HTC_SCAN_FIXED_PORTS), so its ports are timed on reg_clk
  set register_chain [get_ports {scan_in[23] scan_out[23]}]
  set clk_inputs [delete_from_list $clk_inputs $register_chain]
  set clk_outputs [delete_from_list $clk_outputs $register_chain]
  set_input_delay {*}$outside_register -max 5000 [get_ports {scan_in[23]}]
  set_input_delay {*}$outside_register -min 0 [get_ports {scan_in[23]}]
  set_output_delay {*}$outside_register -max 5000 [get_ports {scan_out[23]}]
  set_output_delay {*}$outside_register -min 0 [get_ports {scan_out[23]}]

  set_input_delay {*}$outside -max 5000 $clk_inputs
  set_input_delay {*}$outside -min 0 $clk_inputs
  set_output_delay {*}$outside -max 5000 $clk_outputs
  set_output_delay {*}$outside -min 0 $clk_outputs
} else {
  # Traffic manager and HBM controller. Each interface prefix names inputs
  # and outputs alike, so the directions are split before the delays are set.
  set inputs [all_inputs]
  set outputs [all_outputs]
  set_input_delay {*}$outside -max 530 [delete_from_list [get_ports enq_*] $outputs]
  set_input_delay {*}$outside -max 470 [delete_from_list [get_ports deq_*] $outputs]
  set_input_delay {*}$outside -max 650 [delete_from_list [get_ports hbm_*] $outputs]
  set_input_delay {*}$outside -min 0 $clk_inputs

  set_output_delay {*}$outside -max 530 [delete_from_list [get_ports enq_*] $inputs]
  set_output_delay {*}$outside -max 470 [delete_from_list [get_ports deq_*] $inputs]
  set_output_delay {*}$outside -max 650 [delete_from_list [get_ports hbm_*] $inputs]
  set_output_delay {*}$outside -min 0 $clk_outputs

  # Scan and test ports at a token 50 ps. In func mode the tester holds
  # scan_en, test_mode and scan_in static and does not sample scan_out, so
  # no data crosses them at the functional period. The budget only keeps
  # the ports bounded against clk, because sign-off wants one above 0.
  set_input_delay {*}$outside -max 50 [get_ports {scan_en test_mode scan_in*}]
  set_output_delay {*}$outside -max 50 [get_ports scan_out*]
}

# Register port, on reg_clk in every mode
set_input_delay {*}$outside_register -max 5000 [delete_from_list $register_port [all_outputs]]
set_input_delay {*}$outside_register -min 0 [delete_from_list $register_port [all_outputs]]
set_output_delay {*}$outside_register -max 5000 [delete_from_list $register_port [all_inputs]]
set_output_delay {*}$outside_register -min 0 [delete_from_list $register_port [all_inputs]]
