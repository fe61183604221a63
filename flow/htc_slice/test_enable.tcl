# -----------------------------------------------------------------------------
# test_enable.tcl  Clock gate test enable rebuilt as a tree
# -----------------------------------------------------------------------------
# Sourced by clock_tree.tcl once every gate has its copies, for the tree's
# group procedures.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc htc_test_enable_driver {master name group} {
  set block [ord::get_db_block]
  lassign [htc_tree_centre $group] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  set net [odb::dbNet_create $block ${name}_net]
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm Y] connect $net
  return $inst
}

# -----------------------------------------------------------------------------
# Present buffering
# -----------------------------------------------------------------------------
set sinks {}
set buffers [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "test_enable.tcl: [$inst getName]/SE is not connected"
  }
  lappend sinks [htc_tree_point $iterm]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    dict set buffers [[$driver getInst] getName] [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set roots [$net getName] $net
}
if {[dict size $roots] != 1} {
  error "test_enable.tcl: the clock gates' test enable comes from [dict size $roots] nets: [dict keys $roots]"
}
set source_net [lindex [dict values $roots] 0]

# Only gate pins and these buffers may hang below the source net
dict for {name buffer} $buffers {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {!([string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE") &&
        ![dict exists $buffers [$load getName]]} {
      error "test_enable.tcl: buffer $name of the test enable also drives [$load getName]/[[$iterm getMTerm] getName]"
    }
  }
}

foreach point $sinks {
  [lindex $point 0] disconnect
}
set removed_area 0.0
set outputs {}
dict for {name buffer} $buffers {
  lappend outputs [[$buffer findITerm Y] getNet]
  set removed_area [expr {$removed_area + [htc_um [[$buffer getMaster] getWidth]] * [htc_um [[$buffer getMaster] getHeight]]}]
  odb::dbInst_destroy $buffer
}
foreach net $outputs {
  odb::dbNet_destroy $net
}

# -----------------------------------------------------------------------------
# Leaves and taps
# -----------------------------------------------------------------------------
lassign $::env(HTC_TEST_ENABLE_LEAF) leaf_pins leaf_span leaf_master
lassign $::env(HTC_TEST_ENABLE_TAP) tap_loads tap_span tap_master
set added_area 0.0

set leaves {}
foreach group [htc_tree_groups $sinks $leaf_pins [expr {$leaf_span * $dbu}] 1] {
  set leaf [htc_test_enable_driver [$db findMaster $leaf_master] test_enable_leaf_[llength $leaves] $group]
  lappend leaves [htc_tree_point [$leaf findITerm A]]
  set added_area [expr {$added_area + [htc_um [[$leaf getMaster] getWidth]] * [htc_um [[$leaf getMaster] getHeight]]}]
}

set taps 0
foreach group [htc_tree_groups $leaves $tap_loads [expr {$tap_span * $dbu}] 1] {
  set tap [htc_test_enable_driver [$db findMaster $tap_master] test_enable_tap_$taps $group]
  [$tap findITerm A] connect $source_net
  set added_area [expr {$added_area + [htc_um [[$tap getMaster] getWidth]] * [htc_um [[$tap getMaster] getHeight]]}]
  incr taps
}

puts [format "Test enable: %d gate pins on %d leaves and %d taps from %s, %d buffers out (%.2f um2), %d in (%.2f um2)" \
  [llength $sinks] [llength $leaves] $taps [$source_net getName] [dict size $buffers] $removed_area \
  [expr {[llength $leaves] + $taps}] $added_area]
