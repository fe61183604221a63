# -----------------------------------------------------------------------------
# htc_procs.tcl  Placement and timing procedures for both levels
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

# Block terminals whose names match a glob, sorted by name and bit
proc htc_ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend found $name
    }
  }
  return [lsort -command htc_compare_bits $found]
}

proc htc_compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$bit_a eq ""} { set bit_a -1 }
  if {$bit_b eq ""} { set bit_b -1 }
  return [expr {$bit_a - $bit_b}]
}

# Interleave lists bit by bit (a[0] b[0] a[1] b[1] ...), so that an input and
# its matching output leave the edge side by side
proc htc_interleave {args} {
  set merged {}
  set longest 0
  foreach group $args {
    set longest [expr {max($longest, [llength $group])}]
  }
  for {set i 0} {$i < $longest} {incr i} {
    foreach group $args {
      if {$i < [llength $group]} {
        lappend merged [lindex $group $i]
      }
    }
  }
  return $merged
}

# Instances of one master, sorted by the first index in their names
proc htc_macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command htc_compare_instances $found]
}

proc htc_instance_index {inst} {
  if {[regexp {\[(\d+)\]} [$inst getName] -> index]} {
    return $index
  }
  if {[regexp {(\d+)} [$inst getName] -> index]} {
    return [scan $index %d]
  }
  return 0
}

proc htc_compare_instances {a b} {
  set order [expr {[htc_instance_index $a] - [htc_instance_index $b]}]
  if {$order != 0} {
    return $order
  }
  return [string compare [$a getName] [$b getName]]
}

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

proc htc_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc htc_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Track coordinates of a layer across an edge, in dbu
proc htc_edge_tracks {layer_name edge} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {west east}} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# Spread pins evenly over the part of an edge between two fractions of its
# length, one track each, in the order given (south to north, west to east)
proc htc_edge_pins {edge layer_name names low high} {
  if {![llength $names]} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {west east}} {
    set start [$die yMin]
    set length [$die dy]
  } else {
    set start [$die xMin]
    set length [$die dx]
  }
  set from [expr {$start + $low * $length}]
  set to [expr {$start + $high * $length}]
  set tracks {}
  foreach track [htc_edge_tracks $layer_name $edge] {
    if {$track >= $from && $track <= $to} {
      lappend tracks $track
    }
  }
  set count [llength $names]
  if {[llength $tracks] < $count} {
    error "htc_edge_pins: $count pins need more than the [llength $tracks] $layer_name tracks on the $edge edge"
  }
  set width [htc_um [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
  set depth 0.192
  if {$edge in {west east}} {
    set size [list $depth $width]
  } else {
    set size [list $width $depth]
  }
  for {set i 0} {$i < $count} {incr i} {
    set slot [expr {$count == 1 ? ([llength $tracks] - 1) / 2 : round(double($i) * ([llength $tracks] - 1) / ($count - 1))}]
    set along [htc_um [lindex $tracks $slot]]
    switch $edge {
      west  { set location [list [htc_um [$die xMin]] $along] }
      east  { set location [list [htc_um [$die xMax]] $along] }
      south { set location [list $along [htc_um [$die yMin]]] }
      north { set location [list $along [htc_um [$die yMax]]] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# One pin on the track nearest a point of an edge, given as a fraction
proc htc_edge_pin_at {edge layer_name name fraction} {
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {west east}} {
    set target [expr {[$die yMin] + $fraction * [$die dy]}]
    set length [$die dy]
    set start [$die yMin]
  } else {
    set target [expr {[$die xMin] + $fraction * [$die dx]}]
    set length [$die dx]
    set start [$die xMin]
  }
  set best ""
  foreach track [htc_edge_tracks $layer_name $edge] {
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  set exact [expr {double($best - $start) / $length}]
  htc_edge_pins $edge $layer_name [list $name] [expr {$exact - 1e-6}] [expr {$exact + 1e-6}]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Place a macro with its lower left corner near a point and fix it. x snaps
# to the site grid and y to where the macro's first signal pin meets a track
# of its layer (mirrored for MX), so its pins can be reached on track.
proc htc_place_macro {inst x y orientation} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site_width [htc_um [[$row getSite] getWidth]]
  set core [$block getCoreArea]
  set x0 [htc_um [$core xMin]]
  set x [expr {$x0 + round(($x - $x0) / $site_width) * $site_width}]

  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [$box getTechLayer]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  if {$orientation in {MX R180}} {
    set pin_y [expr {[[$inst getMaster] getHeight] - $pin_y}]
  }
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count step
  set wanted [expr {[htc_dbu $y] + $pin_y}]
  set track [expr {$origin + round(double($wanted - $origin) / $step) * $step}]
  set y [htc_um [expr {$track - $pin_y}]]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# -----------------------------------------------------------------------------
# Cells on supply stacks
# -----------------------------------------------------------------------------
# The followpin rails reach the straps through via stacks from M2, where a
# strap crosses them. A rail past the last stack of its row is fed from one
# side, so a large cell there sees the worst static drop of the block. The
# sites kept here are the stack pairs (VSS and VDD) of every row, without the
# first and the last pair, by row y: {y {{row x...} ...}} in DBU.
proc htc_stack_sites {} {
  if {[info exists ::htc_stack_sites]} {
    return $::htc_stack_sites
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stacks [dict create]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getRoutingLevel] != 2} continue
        dict lappend stacks $net,[expr {([$box yMin] + [$box yMax]) / 2}] \
          [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }

  set sites [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rails {}
    foreach net {VSS VDD} {
      set xs {}
      foreach y [list [$box yMin] [$box yMax]] {
        if {[dict exists $stacks $net,$y]} {
          foreach x [dict get $stacks $net,$y] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
              lappend xs $x
            }
          }
        }
      }
      lappend rails [lsort -integer $xs]
    }
    lassign $rails ground power
    set centres {}
    foreach x $ground {
      set nearest ""
      foreach other $power {
        if {$nearest eq "" || abs($other - $x) < abs($nearest - $x)} {
          set nearest $other
        }
      }
      if {$nearest ne "" && abs($nearest - $x) < $dbu / 2} {
        lappend centres [expr {($x + $nearest) / 2}]
      }
    }
    set centres [lrange [lsort -integer $centres] 1 end-1]
    if {[llength $centres]} {
      dict lappend sites [$box yMin] [list $row $centres]
    }
  }
  set ::htc_stack_sites $sites
  set ::htc_stack_sites_used [dict create]
  return $sites
}

# Move a cell to the free stack site nearest a location (DBU), centred on the
# stack pair and in its row's orientation. Each site takes one cell, so the
# cells placed here never compete for one spot in legalization.
proc htc_place_on_stack {inst x y} {
  set sites [htc_stack_sites]
  set master [$inst getMaster]
  set half [expr {[$master getWidth] / 2}]
  set rows {}
  foreach row_y [dict keys $sites] {
    lappend rows [list [expr {abs($row_y - $y)}] $row_y]
  }
  set best ""
  foreach pair [lsort -integer -index 0 $rows] {
    lassign $pair distance_y row_y
    if {$best ne "" && $distance_y >= $best_cost} break
    foreach entry [dict get $sites $row_y] {
      lassign $entry row centres
      set box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      foreach centre $centres {
        set left [expr {[$box xMin] + (($centre - $half - [$box xMin]) / $site_width) * $site_width}]
        if {$left < [$box xMin] || $left + 2 * $half > [$box xMax]} continue
        if {[dict exists $::htc_stack_sites_used $row_y,$centre]} continue
        set cost [expr {$distance_y + abs($left - $x)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $row $centre $left]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    error "htc_place_on_stack: no free stack site for [$inst getName]"
  }
  lassign $best row centre left
  dict set ::htc_stack_sites_used [[$row getBBox] yMin],$centre 1
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  return $best_cost
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# Liberty of one corner (HTC_LIBS), or of the slow and the fast corner in
# one session (HTC_LIBS and HTC_FAST_LIBS)
proc htc_read_libraries {} {
  if {![info exists ::env(HTC_FAST_LIBS)] || $::env(HTC_FAST_LIBS) eq ""} {
    foreach lib $::env(HTC_LIBS) {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib $::env(HTC_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(HTC_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# One Liberty file in every corner of the session, as for a cell whose
# timing is never reported
proc htc_read_liberty_every_corner {path} {
  set corners [sta::scenes]
  if {[llength $corners] < 2} {
    read_liberty $path
    return
  }
  foreach corner $corners {
    read_liberty -corner $corner $path
  }
}

# Setup and hold slack at each corner, one line a corner (ps). A session
# of one corner may name it.
proc htc_corner_slack {{name ""}} {
  set lines {}
  set corners [sta::scenes]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set label [expr {$name ne "" && [llength $corners] == 1 ? $name : $corner}]
    lappend lines [format "Corner %-7s setup wns %9.1f tns %12.1f   hold wns %8.1f tns %10.1f" $label \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  return [join $lines "\n"]
}
