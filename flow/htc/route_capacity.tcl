# -----------------------------------------------------------------------------
# route_capacity.tcl  Top global-route layers and capacity
# -----------------------------------------------------------------------------
# Clock nets above the leaves run on M6 and M7 alone, where the trunk's
# wide rule and the tree's estimate (flow/htc/clock_wires.tcl) put them
set_routing_layers -signal M2-M7 -clock M6-M7

# M2 carries the cells' pin access and is held back most. Over the memories
# only M6 runs east-west, and M7 is the only layer over the slices, so both
# get the least. The values lie between the slice's own (0.30 down to 0.05),
# under which the top's detailed route ran far behind its global route, and
# a flat 0.25, under which the first band of 48 um overflowed; on the band
# of 66.42 um they route with no overflow. HTC_ROUTE_ADJUST replaces them as
# layer and value pairs, for trials.
set adjustments {M2 0.35 M3 0.30 M4 0.20 M5 0.20 M6 0.10 M7 0.10}
if {[info exists ::env(HTC_ROUTE_ADJUST)] && $::env(HTC_ROUTE_ADJUST) ne ""} {
  set adjustments $::env(HTC_ROUTE_ADJUST)
}
foreach {layer value} $adjustments {
  set_global_routing_layer_adjustment $layer $value
}
puts "route_capacity.tcl: adjustments $adjustments"
