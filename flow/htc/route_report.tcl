# -----------------------------------------------------------------------------
# route_report.tcl  Global route and timing of the top after CTS
# -----------------------------------------------------------------------------
# Environment: HTC_ODB (database after CTS), HTC_SDC, HTC_LIBS (slow),
# HTC_FAST_LIBS (fast), HTC_REPORT, HTC_GRT_ODB (routed result),
# HTC_SLICE_LEF (the slice's abstract). The flow's own global route stage
# first runs pin access, which took over 10 minutes at the top; the global
# router does not need it, so this session routes the tree's database
# directly.
source $::env(HTC_FLOW_LIB)
read_db $::env(HTC_ODB)
htc_read_libraries
set ::clock_tree_built 1
read_sdc $::env(HTC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Route on the router's view of the slices (flow/htc/slice_route_view.tcl)
source [file join [file dirname [info script]] slice_keep_out.tcl]
htc_slice_route_keep_out
source [file join [file dirname [info script]] slice_route_view.tcl]
htc_slice_view router [file dirname $::env(HTC_GRT_ODB)]
source [file join [file dirname [info script]] route_capacity.tcl]

# The router gets 30 rounds of rip-up and reroute. After 10, single band
# nets still ran across a slice's closed layers and the band's nets to the
# east column crossed the slice's M6 keep-out; on the tree of 1d31988 the
# route went from 449 overflowing gcells to 3 (estimate).
global_route -allow_congestion -verbose -congestion_iterations 30 \
  -congestion_report_file [file rootname $::env(HTC_REPORT)]_congestion.rpt
htc_slice_view block [file dirname $::env(HTC_GRT_ODB)]
write_db $::env(HTC_GRT_ODB)

# Timing with the routes' parasitics
estimate_parasitics -global_routing
set report $::env(HTC_REPORT)
report_tns > $report
report_wns >> $report
report_worst_slack -min >> $report
set handle [open $report a]
puts $handle [htc_corner_slack]
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format end >> $report
foreach corner [sta::scenes] {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end >> $report
}
report_clock_skew -setup >> $report
