# -----------------------------------------------------------------------------
# post_global_place.tcl  Column blockages removed after global placement
# -----------------------------------------------------------------------------
# Detailed placement takes every blockage that is not soft as full, so the
# partial ones of place.tcl would push the port buffers out of the column
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed partial placement blockages"
source $::env(PROJECT_ROOT)/flow/lib/connect_supplies.tcl
