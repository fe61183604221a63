# -----------------------------------------------------------------------------
# place.tcl  Slice keep-out and column density before placement
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] slice_keep_out.tcl]

set block [ord::get_db_block]
htc_slice_keep_out 0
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
