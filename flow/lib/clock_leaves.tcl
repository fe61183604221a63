# -----------------------------------------------------------------------------
# clock_leaves.tcl  Driver copies for the far sinks of clock leaves
# -----------------------------------------------------------------------------
# Sourced by post_cts.tcl when HTC_CLOCK_LEAF_SPAN_UM is set, before the
# trim. The tree builder clusters sinks under leaf buffers only on a net with
# more than 200 of them, so every clock gate's net (128 or 136 registers)
# hangs its registers straight on H-tree buffers. Those were moved off the
# banks, and on the routed slice one such buffer reached registers 112 um
# away (143 ps of slew at TT against 60 ps). A leaf net whose pins span more
# than the limit has its far sinks split into groups that fit it.

# Pins with their locations in DBU
proc htc_leaf_points {pins} {
  set points {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      lassign $location x y
    }
    lappend points [list $pin $x $y]
  }
  return $points
}

proc htc_leaf_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Halves along the longer side until every group fits the span
proc htc_leaf_groups {points span} {
  if {[llength $points] < 2 || [htc_leaf_span $points] <= $span} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [htc_leaf_groups [lrange $sorted 0 $half-1] $span] \
    [htc_leaf_groups [lrange $sorted $half end] $span]
}

set leaf_span [expr {$::env(HTC_CLOCK_LEAF_SPAN_UM) * [$block getDbUnitsPerMicron]}]

# Leaf nets
# Every net that reaches a register or bank clock pin, driven by one cell
set leaf_nets [dict create]
foreach pin [concat [all_registers -clock_pins] \
    [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "is_memory == 1"]]] {
  if {![get_property $pin is_clock]} continue
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set leaf_nets [get_full_name $net] 1
  }
}

# Split
# A far group gets a copy of the leaf driver, on the same input net and at
# the group's centre, so that it keeps the tree's depth. A buffer in series
# there added about 40 ps at TT (its input slew is the long wire's), which
# the trim would then have to give every other branch.
set leaf_nets_split 0
set leaf_added 0
dict for {name unused} $leaf_nets {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set loads [htc_leaf_points [get_pins -of_objects $net -filter "direction == input"]]
  set driver_point [lindex [htc_leaf_points $driver] 0]
  if {[htc_leaf_span [concat [list $driver_point] $loads]] <= $leaf_span} continue

  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [$driver_inst getMaster]
  set input [$driver_inst findITerm A]
  if {![string match BUF* [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    puts "Clock leaves: warning, $name spans more than the limit but is driven by [$master getName], which is not copied"
    continue
  }

  # The group nearest the driver stays on it, with any other that still fits
  set groups [lsort -command [list apply {{driver a b} {
    expr {[htc_leaf_span [concat [list $driver] $a]] - [htc_leaf_span [concat [list $driver] $b]]}
  }} $driver_point] [htc_leaf_groups $loads $leaf_span]]
  set kept [list $driver_point]
  foreach group $groups {
    if {[htc_leaf_span [concat $kept $group]] <= $leaf_span} {
      set kept [concat $kept $group]
      continue
    }
    set x 0
    set y 0
    foreach point $group {
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]

    set copy [odb::dbInst_create $block $master clkleaf_$leaf_added]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    $copy setSourceType TIMING
    [$copy findITerm A] connect [$input getNet]
    set group_net [odb::dbNet_create $block clkleaf_net_$leaf_added]
    $group_net setSigType CLOCK
    [$copy findITerm Y] connect $group_net
    foreach point $group {
      set iterm [sta::sta_to_db_pin [lindex $point 0]]
      $iterm disconnect
      $iterm connect $group_net
    }
    incr leaf_added
  }
  incr leaf_nets_split
}
puts [format "Clock leaves: %d of %d nets wider than %.0f um, %d driver copies added" \
  $leaf_nets_split [dict size $leaf_nets] $::env(HTC_CLOCK_LEAF_SPAN_UM) $leaf_added]
