# -----------------------------------------------------------------------------
# pre_global_route.tcl  Router's slice view, layers and capacity
# -----------------------------------------------------------------------------
source $::env(HTC_FLOW_LIB)
source $::env(PROJECT_ROOT)/flow/htc/slice_keep_out.tcl
htc_slice_route_keep_out
source $::env(PROJECT_ROOT)/flow/htc/slice_route_view.tcl
htc_slice_view router $::env(RESULTS_DIR)
source $::env(PROJECT_ROOT)/flow/htc/route_capacity.tcl
