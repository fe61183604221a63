# -----------------------------------------------------------------------------
# clock_tree.tcl  Slice clock tree, built ahead of CTS
# -----------------------------------------------------------------------------
# Sourced by clock.tcl once the bank clock pins are off the clock net. The
# registers are grouped under leaf buffers, every group behind a clock gate
# gets a copy of its gate, and the gates and free leaves are joined to the
# clk port by taps and cuts of the strip, so that every sink has the same
# cells above it. Every net of this tree is left out of CTS.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
# Points are {object x y} in DBU. A group is halved along its longer side
# until it holds at most count points within a half perimeter of span. With
# fewest set, a group over the count is cut in the ratio of the fewest parts
# that meet it, so 136 registers make five leaves of 27 or 28 where halving
# makes four of 34.
proc htc_tree_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc htc_tree_groups {points count span {fewest 0}} {
  if {[llength $points] < 2 ||
      ([llength $points] <= $count && ($span <= 0 || [htc_tree_span $points] <= $span))} {
    return [list $points]
  }
  set parts 2
  if {$fewest && [llength $points] > $count} {
    set parts [expr {max(2, ([llength $points] + $count - 1) / $count)}]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set cut [expr {[llength $sorted] * ($parts / 2) / $parts}]
  concat [htc_tree_groups [lrange $sorted 0 $cut-1] $count $span $fewest] \
    [htc_tree_groups [lrange $sorted $cut end] $count $span $fewest]
}

proc htc_tree_centre {group} {
  set x 0
  set y 0
  foreach point $group {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

proc htc_tree_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $iterm $x $y
}

# Large tree cells go to the nearest free site over a supply via stack,
# away from the row ends (htc_place_on_stack)
proc htc_tree_on_stack {inst x y} {
  if {![env_var_exists_and_non_empty HTC_TREE_ON_STACKS]} return
  foreach pattern $::env(HTC_TREE_ON_STACKS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      htc_place_on_stack $inst $x $y
      incr ::htc_tree_on_stack
      return
    }
  }
}

# A cell of the tree, placed at the centre of its group, whose output net
# takes the group's pins
proc htc_tree_driver {master name group} {
  set block [ord::get_db_block]
  lassign [htc_tree_centre $group] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  htc_tree_on_stack $inst $x $y
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend ::htc_tree_nets $net
  return $inst
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
set leaf_sinks $::env(HTC_TREE_LEAF_SINKS)
set leaf_span [expr {$::env(HTC_TREE_LEAF_SPAN_UM) * $dbu}]
set leaf_buffer $::env(HTC_TREE_LEAF_BUFFER)
set ::htc_tree_nets {}
set ::htc_tree_on_stack 0

set clock_net [[$block findBTerm clk] getNet]
set gates {}
set free {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend free [htc_tree_point $iterm]
  }
}
puts "Clock tree: [llength $gates] clock gates and [llength $free] other clock pins on clk"

# -----------------------------------------------------------------------------
# Leaves
# -----------------------------------------------------------------------------
# A leaf buffer drives each group of registers. The kit's clock gate is slow
# on any load (75 ps and 97 ps of slew at SS on 34 registers for ICGx5, 26 ps
# on one buffer), so every group behind a gate gets a copy of the gate of
# its own, beside its leaf buffer. The copies share the gate's clock, enable
# and test enable. A free leaf buffer is driven through one more buffer,
# which stands for the gate.
set upper {}
set gate_copies 0
set leaves 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set gate_net [$output getNet]
  set sinks [lmap iterm [lsearch -all -inline -not [$gate_net getITerms] $output] {htc_tree_point $iterm}]
  set index 0
  foreach group [htc_tree_groups $sinks $leaf_sinks $leaf_span 1] {
    set leaf [htc_tree_driver [$db findMaster $leaf_buffer] clktree_leaf_$leaves $group]
    set leaf_point [list [htc_tree_point [$leaf findITerm A]]]
    if {$index == 0} {
      set inst $gate
      if {[env_var_exists_and_non_empty HTC_TREE_GATE_MASTER]} {
        $inst swapMaster [$db findMaster $::env(HTC_TREE_GATE_MASTER)]
      }
      lassign [htc_tree_centre $leaf_point] x y
      $inst setLocation $x $y
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $gate_net
      lappend ::htc_tree_nets $gate_net
    } else {
      set inst [htc_tree_driver [$gate getMaster] "[$gate getName]_copy$index" $leaf_point]
      foreach pin {CLK ENA SE} {
        set source [[$gate findITerm $pin] getNet]
        if {$source ne "NULL"} {
          [$inst findITerm $pin] connect $source
        }
      }
      incr gate_copies
    }
    lappend upper [htc_tree_point [$inst findITerm CLK]]
    incr index
    incr leaves
  }
}
puts "Clock tree: $gate_copies clock gate copies, [llength $upper] gates in all"

set free_leaves 0
foreach group [htc_tree_groups $free $leaf_sinks $leaf_span 1] {
  set leaf [htc_tree_driver [$db findMaster $leaf_buffer] clktree_leaf_$leaves $group]
  set inst [htc_tree_driver [$db findMaster $::env(HTC_TREE_GATE_BUFFER)] clktree_gate_$free_leaves \
    [list [htc_tree_point [$leaf findITerm A]]]]
  lappend upper [htc_tree_point [$inst findITerm A]]
  incr leaves
  incr free_leaves
}
puts "Clock tree: $leaves leaf buffers, $free_leaves of them for the free registers"

# -----------------------------------------------------------------------------
# Upper levels
# -----------------------------------------------------------------------------
# Built from the top down. Each entry of HTC_TREE_SPLITS is {parts master}:
# every region is cut across its longer side into that many parts of equal
# load count, and each part gets a driver. Below the last cut the loads are
# grouped under taps, {fanout span_um master} in HTC_TREE_TAP. Every gate
# and free leaf thus has the same number of buffers above it.
proc htc_tree_split {points parts} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $sorted] / $parts}]
    set last [expr {($part + 1) * [llength $sorted] / $parts - 1}]
    if {$last >= $first} {
      lappend groups [lrange $sorted $first $last]
    }
  }
  return $groups
}

# Returns the input pins that the level above drives
proc htc_tree_build {points splits name} {
  set db [ord::get_db]
  set inputs {}
  if {![llength $splits] && ![env_var_exists_and_non_empty HTC_TREE_TAP]} {
    return $points
  }
  if {![llength $splits]} {
    lassign $::env(HTC_TREE_TAP) fanout span master
    set span [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set index 0
    foreach group [htc_tree_groups $points $fanout $span] {
      set tap [htc_tree_driver [$db findMaster $master] ${name}_tap$index $group]
      lappend inputs [htc_tree_point [$tap findITerm A]]
      incr ::htc_tree_taps
      incr index
    }
    return $inputs
  }
  lassign [lindex $splits 0] parts master
  set index 0
  foreach part [htc_tree_split $points $parts] {
    set below [htc_tree_build $part [lrange $splits 1 end] ${name}_$index]
    set driver [htc_tree_driver [$db findMaster $master] ${name}_$index $below]
    lappend inputs [htc_tree_point [$driver findITerm A]]
    incr index
  }
  return $inputs
}

set ::htc_tree_taps 0
set below [htc_tree_build $upper $::env(HTC_TREE_SPLITS) clktree]
set root [htc_tree_driver [$db findMaster $::env(HTC_TREE_ROOT)] clktree_root $below]
[$root findITerm A] connect $clock_net

# The root is moved from the centre of its loads toward the pin, by the
# fractions in HTC_TREE_ROOT_TO_PIN along x and along y
lassign [$root getLocation] x y
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set core [$block getCoreArea]
lassign $::env(HTC_TREE_ROOT_TO_PIN) fraction_x fraction_y
set x [expr {int($x + $fraction_x * (([$pin_box xMin] + [$pin_box xMax]) / 2 - $x))}]
set y [expr {int($y + $fraction_y * (([$pin_box yMin] + [$pin_box yMax]) / 2 - $y))}]
set x [expr {max([$core xMin], min([$core xMax] - [[$root getMaster] getWidth], $x))}]
set y [expr {max([$core yMin], min([$core yMax] - [[$root getMaster] getHeight], $y))}]
$root setLocation $x $y
htc_tree_on_stack $root $x $y

# Repeaters halfway along the root's branches, where HTC_TREE_ROOT_REPEATER
# names a cell
if {[env_var_exists_and_non_empty HTC_TREE_ROOT_REPEATER]} {
  set root_net [[$root findITerm Y] getNet]
  set index 0
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [htc_tree_point $iterm] load load_x load_y
    set halfway [list [list {} [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]]]
    set repeater [htc_tree_driver [$db findMaster $::env(HTC_TREE_ROOT_REPEATER)] clktree_repeater_$index \
      [list [list $iterm $load_x $load_y]]]
    lassign [htc_tree_centre $halfway] repeater_x repeater_y
    $repeater setLocation $repeater_x $repeater_y
    htc_tree_on_stack $repeater $repeater_x $repeater_y
    [$repeater findITerm A] connect $root_net
    incr index
  }
}
lappend ::htc_tree_nets $clock_net
puts "Clock tree: [llength $upper] gates and free leaves on $::htc_tree_taps taps, cuts $::env(HTC_TREE_SPLITS)"
puts "Clock tree: $::htc_tree_on_stack cells placed over supply via stacks"

# Enables
# The copies share their gate's enable and test enable, so those nets now
# reach several times the pins (the test enable 547), and unbuffered the
# test enable had 1,036 ps of slew at SS against 320 ps. The dont-use list
# is set here because cts.tcl sets it only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty HTC_TEST_ENABLE_LEAF]} {
  source [file join [file dirname [info script]] test_enable.tcl]
}
estimate_parasitics -placement
repair_design

# The tree builder would buffer these nets again below the gates
foreach net $::htc_tree_nets {
  cts::set_skip_clock_nets $net
}
puts "Clock tree: [llength $::htc_tree_nets] nets left out of CTS"
