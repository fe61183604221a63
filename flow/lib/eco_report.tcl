# -----------------------------------------------------------------------------
# eco_report.tcl  Slack and slew of a routed database
# -----------------------------------------------------------------------------
# Runs through ORFS (make run) for its corners. Environment: HTC_ODB,
# HTC_SPEF_SLOW, HTC_SPEF_FAST, HTC_SDC_FILE, HTC_REPORT (figures) and
# HTC_PATHS (worst paths and pins).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTC_ODB)

# The port budgets count from the registers' mean clock arrival, so the
# parasitics are read before the constraints
read_spef -corner slow $::env(HTC_SPEF_SLOW)
read_spef -corner fast $::env(HTC_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(HTC_SDC_FILE)

proc worst_slack {corner delay} {
  set slack ""
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [get_property $path_end slack]
  }
  return $slack
}

# Figures
set setup_slow [worst_slack slow max]
set setup_fast [worst_slack fast max]
set hold_fast [worst_slack fast min]
set hold_slow [worst_slack slow min]
set figures [list \
  setup_wns_slow_ps   [format %.1f $setup_slow] \
  setup_wns_fast_ps   [format %.1f $setup_fast] \
  setup_tns_ps        [format %.1f [sta::format_time [sta::total_negative_slack_cmd max] 3]] \
  setup_failing       [sta::endpoint_violation_count max] \
  hold_wns_fast_ps    [format %.1f $hold_fast] \
  hold_wns_slow_ps    [format %.1f $hold_slow] \
  hold_failing        [sta::endpoint_violation_count min] \
  slew_failing_pins   [sta::max_slew_violation_count] \
  slew_worst_slack_ps [format %.1f [sta::max_slew_check_slack]] \
  cap_failing_pins    [sta::max_capacitance_violation_count] \
  instances           [llength [[ord::get_db_block] getInsts]]]

set report [open $::env(HTC_REPORT) w]
foreach {name value} $figures {
  puts $report [format "%-20s %s" $name $value]
  puts [format "ECO figure %-20s %s" $name $value]
}
close $report

# Worst paths and pins
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1 > $::env(HTC_PATHS)
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1 >> $::env(HTC_PATHS)
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $::env(HTC_PATHS)
