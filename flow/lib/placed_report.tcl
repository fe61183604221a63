# -----------------------------------------------------------------------------
# placed_report.tcl  Timing and congestion of a placed block
# -----------------------------------------------------------------------------
# Environment: HTC_ODB, HTC_SDC, HTC_LIBS, HTC_FAST_LIBS (optional, for
# the fast corner beside the slow one), HTC_REPORT (output file). Reads
# the committed SDC as the flow does (no mode), estimates placement
# parasitics, then routes globally in this session only, for congestion.
source [file join [file dirname [info script]] htc_procs.tcl]
read_db $::env(HTC_ODB)
htc_read_libraries
read_sdc $::env(HTC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report $::env(HTC_REPORT)
set block [ord::get_db_block]

# Timing, worst of the corners, then by corner
report_tns > $report
report_wns >> $report
set handle [open $report a]
puts $handle [htc_corner_slack]
close $handle
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report

# Worst slack by startpoint register or port, without bit indices
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  regsub -all {\[\d+\]} $start {[*]} family
  regsub {/[A-Z0-9]+$} $family {} family
  set slack [get_property $path slack]
  if {![dict exists $worst $family] || $slack < [lindex [dict get $worst $family] 0]} {
    dict set worst $family [list $slack [get_full_name [get_property $path endpoint]]]
  }
}
set handle [open $report a]
puts $handle "\nFailing endpoints by startpoint family (worst slack, endpoint):"
foreach family [lsort -command {apply {{a b} {
  upvar worst worst
  expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}
}}} [dict keys $worst]] {
  lassign [dict get $worst $family] slack endpoint
  puts $handle [format "  %8.1f  %-50s %s" $slack $family $endpoint]
}

# Cells by threshold voltage
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
puts $handle "\nStandard cells: $total ([join [lmap {flavour count} $counts {format "%s %d" ${flavour}VT $count}] {, }])"
close $handle

# Congestion from a global route in this session
# Two rip-up rounds show where the overflow is; on the first slice
# placement each further round took one to three minutes.
set_routing_layers -signal M2-$::env(HTC_TOP_LAYER) -clock M4-$::env(HTC_TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(HTC_TOP_LAYER) 0.25
global_route -allow_congestion -verbose -congestion_iterations 2 \
  -congestion_report_file [file rootname $report]_congestion.rpt
