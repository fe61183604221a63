# -----------------------------------------------------------------------------
# slice_keep_out.tcl  Top routing keep-out over the slices
# -----------------------------------------------------------------------------
# M2 to M6 are closed to the top over each slice, short of a margin at its
# edges where its pins are reached. The top crosses slices on M7 only.
#
# For routing, the keep-out on a layer ends a gap past the slice's own
# shapes where these stop further in than the margin. The routed slice has
# no M5 within 3.07 um of its east edge and no M6 within 2.16 um, and
# there the band's nets to the east column had climbed over the slice on
# M7 and crossed the closed M6 into the column. A layer without any shape
# in the abstract stays closed, since an abstract written before routing
# shows only part of the slice's layers. Placement keeps the margin alone:
# with the opened layers in its routability estimate the band packed
# tighter, and the global route overflowed on 11,833 gcells against 497.

# Box of the master's obstructions and pin shapes on a layer, in the
# instance's frame, or an empty list
proc htc_slice_shape_box {slice layer_name} {
  set master [$slice getMaster]
  set boxes {}
  foreach obstruction [$master getObstructions] {
    lappend boxes $obstruction
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set found 0
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
    if {!$found} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low_x low_y high_x high_y
      set found 1
    } else {
      set low_x [expr {min($low_x, [$box xMin])}]
      set low_y [expr {min($low_y, [$box yMin])}]
      set high_x [expr {max($high_x, [$box xMax])}]
      set high_y [expr {max($high_y, [$box yMax])}]
    }
  }
  if {!$found} {
    return {}
  }

  set width [$master getWidth]
  set height [$master getHeight]
  switch [$slice getOrient] {
    R0   { }
    MX   { lassign [list [expr {$height - $high_y}] [expr {$height - $low_y}]] low_y high_y }
    MY   { lassign [list [expr {$width - $high_x}] [expr {$width - $low_x}]] low_x high_x }
    R180 {
      lassign [list [expr {$width - $high_x}] [expr {$width - $low_x}]] low_x high_x
      lassign [list [expr {$height - $high_y}] [expr {$height - $low_y}]] low_y high_y
    }
    default { error "slice_keep_out.tcl: [$slice getName] has orientation [$slice getOrient]" }
  }
  set box [$slice getBBox]
  return [list [expr {$low_x + [$box xMin]}] [expr {$low_y + [$box yMin]}] \
    [expr {$high_x + [$box xMin]}] [expr {$high_y + [$box yMin]}]]
}

proc htc_slice_keep_out {shapes} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set margin [htc_dbu $::env(HTC_SLICE_ROUTING_MARGIN)]
  set gap [htc_dbu $::env(HTC_SLICE_SHAPE_GAP)]
  foreach slice [htc_macros_of htc_slice] {
    set box [$slice getBBox]
    foreach layer {M2 M3 M4 M5 M6} {
      set low_x [expr {[$box xMin] + $margin}]
      set low_y [expr {[$box yMin] + $margin}]
      set high_x [expr {[$box xMax] - $margin}]
      set high_y [expr {[$box yMax] - $margin}]
      set found {}
      if {$shapes} {
        set found [htc_slice_shape_box $slice $layer]
      }
      if {[llength $found]} {
        lassign $found shape_low_x shape_low_y shape_high_x shape_high_y
        set low_x [expr {max($low_x, $shape_low_x - $gap)}]
        set low_y [expr {max($low_y, $shape_low_y - $gap)}]
        set high_x [expr {min($high_x, $shape_high_x + $gap)}]
        set high_y [expr {min($high_y, $shape_high_y + $gap)}]
      }
      odb::dbObstruction_create $block [$tech findLayer $layer] $low_x $low_y $high_x $high_y
      if {$shapes} {
        puts [format "Keep-out %s over %s: %.3f %.3f %.3f %.3f" $layer [$slice getName] \
          [htc_um $low_x] [htc_um $low_y] [htc_um $high_x] [htc_um $high_y]]
      }
    }
  }
}

# Keep-out for routing, in place of the one that placement drew
proc htc_slice_route_keep_out {} {
  set block [ord::get_db_block]
  set layers {M2 M3 M4 M5 M6}
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[lsearch $layers [[$box getTechLayer] getName]] < 0} continue
    foreach slice [htc_macros_of htc_slice] {
      set slice_box [$slice getBBox]
      if {[$box xMin] >= [$slice_box xMin] && [$box xMax] <= [$slice_box xMax] &&
          [$box yMin] >= [$slice_box yMin] && [$box yMax] <= [$slice_box yMax]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  puts "Slice keep-out for routing: $removed obstructions replaced"
  htc_slice_keep_out 1
}
