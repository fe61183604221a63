# -----------------------------------------------------------------------------
# place.tcl  Slice keep-out and column density before placement
# -----------------------------------------------------------------------------
# The slice's abstract is written from its placed database, so it blocks
# only the layers that its cells and grid use so far, and the top's router
# would cross the slices on M3 and M4. The routed slice will use M2 to M6,
# so those layers are blocked over each slice here, short of a margin at
# its edges where its pins are reached. The top crosses slices on M7 only.
source [file join [file dirname [info script]] floorplan.tcl]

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

# Column density beside the slices next to the band
# The placer spreads band logic into the edge columns beside u_slice1 and
# u_slice2, and its nets then reach the band only across the slices' closed
# layers. Partial blockages hold the columns there to HTC_WEST_COLUMN_DENSITY
# and HTC_EAST_COLUMN_DENSITY percent for global placement alone, with room
# left for the port buffers. post_global_place.tcl removes them, since
# detailed placement would take them as full blockages.
lassign [htc_band] band_low band_high
set reach [htc_dbu [expr {2 * $::env(HTC_CHANNEL)}]]
set core [$block getCoreArea]
foreach slice [htc_macros_of htc_slice] {
  set box [$slice getBBox]
  if {[$box yMax] < $band_low - $reach || [$box yMin] > $band_high + $reach} {
    continue
  }
  foreach side {west east} low [list [$core xMin] [$box xMax]] high [list [$box xMin] [$core xMax]] {
    set density $::env(HTC_[string toupper $side]_COLUMN_DENSITY)
    if {$density >= 100} continue
    set blockage [odb::dbBlockage_create $block $low [$box yMin] $high [$box yMax]]
    $blockage setMaxDensity $density
    puts "[string totitle $side] column beside [$slice getName] held to $density% in global placement"
  }
}
