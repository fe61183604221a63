# -----------------------------------------------------------------------------
# htc_slice.sdc  Slice partition constraints, func and shift modes
# -----------------------------------------------------------------------------
# Units are the kit's: ps and fF. SIGNOFF_MODE selects func or shift; the
# flow sets neither, which times func and leaves scan_en and test_mode free
# so that shift paths get hold repair too. HTC_VIEW_SDC=1 leaves out the
# drivers, for writing timing views of the hardened slice.
source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set view [expr {[info exists ::env(HTC_VIEW_SDC)] && $::env(HTC_VIEW_SDC)}]

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set period [expr {$mode eq "shift" ? 10000 : 1176}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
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
  # mode, so its setup at the functional period is left out here; repair
  # otherwise spent itself buffering the 13,380 scan-enable pins for it.
  set_false_path -setup -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Derates, drive and load
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

if {!$view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Each budget is the top's budget for the same interface plus what the top
# spends between its pin and the slice's (edge-column buffer and wire, 40):
#   arr_data   530 + 40 = 570 in      dep_data   470 + 40 = 510 out
#   fill_data  650 + 40 = 690 in      wb_data    650 + 40 = 690 out
#   wb_ready   650 + 190 = 840 in: fan-out to four slices and OCV, which
#              leaves 1176 - 35 - 840 = 301 inside the slice for the pop
# Commands come from the top's channel registers and status goes to its
# registers; 400 covers clock to output, a slice-high M7 run and skew.
set outside [at_mean_arrival clk]
set command_inputs [get_ports {arr_cmd_* fill_cmd_* dep_cmd_* wbr_cmd_* rst_n scan_en test_mode scan_in*}]
set status_outputs [get_ports {fill_done_* staging_overflow scan_out*}]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 5000 [delete_from_list [all_inputs] [get_ports clk]]
  set_input_delay {*}$outside -min 0 [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay {*}$outside -max 5000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  set_input_delay {*}$outside -max 570 [get_ports arr_data*]
  set_input_delay {*}$outside -max 690 [get_ports fill_data*]
  set_input_delay {*}$outside -max 840 [get_ports wb_ready]
  set_input_delay {*}$outside -max 400 $command_inputs
  set_input_delay {*}$outside -min 0 [delete_from_list [all_inputs] [get_ports clk]]

  set_output_delay {*}$outside -max 510 [get_ports dep_data*]
  set_output_delay {*}$outside -max 690 [get_ports {wb_data* wb_valid}]
  set_output_delay {*}$outside -max 400 $status_outputs
  set_output_delay {*}$outside -min 0 [all_outputs]
}

# Flow: the scan inputs run from their pins straight into a bank's first
# scan flop. Their hold is repaired at the tree and the global route
# against an arrival 30 ps earlier than the sign-off's, since no stage
# after the detailed route repairs port paths, and the route of the slice
# of e98f651 took up to 17.7 ps of the flow's 10 ps hold margin on them
# (-7.7 ps at FF in sign-off). The post-route ECO times them as sign-off
# does (HTC_ROUTED=1), since its repair is the last.
set routed [expr {[info exists ::env(HTC_ROUTED)] && $::env(HTC_ROUTED)}]
if {$mode eq "flow" && !$view && !$routed} {
  set_input_delay {*}$outside -min -30 [get_ports scan_in*]
}
