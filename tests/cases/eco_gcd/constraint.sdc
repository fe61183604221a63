# -----------------------------------------------------------------------------
# constraint.sdc  Tight clock for the ECO trial on gcd
# -----------------------------------------------------------------------------
# The flow's gcd example is built at its own 310 ps on the fast corner.
# Timed at SS with this clock, a few outputs fail setup, inputs fail hold
# and some pins fail the slew limit, so every repair of the round has work.
current_design gcd

create_clock -name core_clock -period 1000 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -hold 20 [all_clocks]

set_input_delay 40 -clock core_clock [all_inputs -no_clocks]
set_output_delay 40 -clock core_clock [all_outputs]
set_max_transition 110 [current_design]
