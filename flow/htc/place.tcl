# -----------------------------------------------------------------------------
# place.tcl  Routing keep-out over the slices before placement
# -----------------------------------------------------------------------------
# The slice's abstract is written from its placed database, so it blocks
# only the layers that its cells and grid use so far, and the top's router
# would cross the slices on M3 and M4. The routed slice will use M2 to M6,
# so those layers are blocked over each slice here, short of a margin at
# its edges where its pins are reached. The top crosses slices on M7 only.
source $::env(HTC_FLOW_LIB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set margin [htc_dbu $::env(HTC_SLICE_ROUTING_MARGIN)]

foreach slice [htc_macros_of htc_slice] {
  set box [$slice getBBox]
  foreach layer {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
      [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]
  }
}
puts "Routing keep-out on M2 to M6 over [llength [htc_macros_of htc_slice]] slices"

# Placement keep-out in the edge columns beside the slices
# The columns west and east of the slices carry the top's vertical routes
# between the slices and the band on M3, M5 and M7 only, about 300 tracks
# after the router's derating. Top logic that the placer spread into them
# from the band (6,572 cells west and 4,575 east on the top of 595b575)
# took those tracks with its own nets, and the global route then sent
# 1,850 of its 2,849 overflowing gcells across the slices' M6 keep-out. The
# columns beside each slice are now closed to cells, except a strip at the
# die edge for the port buffers of the slices' data pins.
set core [$block getCoreArea]
set strip [htc_dbu $::env(HTC_PORT_STRIP)]
set closed 0
foreach slice [htc_macros_of htc_slice] {
  set box [$slice getBBox]
  foreach {x0 x1} [list [expr {[$core xMin] + $strip}] [$box xMin] [$box xMax] [expr {[$core xMax] - $strip}]] {
    if {$x1 > $x0} {
      odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
      incr closed
    }
  }
}
puts "Placement keep-out in $closed edge columns beside the slices"
