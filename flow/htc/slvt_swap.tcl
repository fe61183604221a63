# -----------------------------------------------------------------------------
# slvt_swap.tcl  Bounded SLVT swap on failing setup paths
# -----------------------------------------------------------------------------
# Runs after place_repair.tcl, in a session of its own, so that it can be
# repeated alone on the repaired placement. SLVT is on the top's dont-use
# list everywhere else, so this is the only step that places it. The swap
# keeps each cell's footprint and needs no legalization.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_tns
report_wns

# Cells as check_slvt.tcl counts them
proc htc_logic_cell {master} {
  if {[$master isBlock] || ![$master isCore]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set db [ord::get_db]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![htc_logic_cell $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set limit [expr {int($cells * $::env(HTC_SLVT_SHARE) / 100.0)}]
puts "SLVT swap: $slvt of $cells cells SLVT, limit $limit"

# Swap passes, worst paths first
# Each pass takes the worst HTC_SLVT_ENDPOINTS failing endpoints and swaps
# every RVT or LVT cell on their paths to its SLVT twin, until the limit.
# Clock gates are left alone, since their Vt would move the tree's
# insertion. Once the worst paths are SLVT from end to end, a pass swaps
# fewer cells than it has endpoints, and the next takes twice as many. When
# a pass takes every failing endpoint, the swap ends once it finds fewer
# than 100 cells: on the placement of 3b8f885 such passes swapped 20 to 80
# cells each and left the WNS unchanged.
set endpoints $::env(HTC_SLVT_ENDPOINTS)
set pass 0
while {$slvt < $limit} {
  set paths [find_timing_paths -path_delay max -group_path_count $endpoints \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  if {![llength $paths]} {
    puts "SLVT swap: no failing endpoint left"
    break
  }
  incr pass
  set count [llength $paths]
  set from [get_property [lindex $paths 0] slack]
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if {$inst eq "NULL"} continue
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} continue
      if {[string match ICG* $base]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
      incr slvt
      if {$slvt >= $limit} break
    }
    if {$slvt >= $limit} break
  }
  # A swapped cell's nets lose their estimated parasitics, and the next
  # pass would then pick paths by ideal wires. The paths found above are
  # not read after the estimate, which stopped OpenROAD with signal 11.
  estimate_parasitics -placement
  puts [format "SLVT swap pass %d: %d endpoints from %.1f ps, %d cells swapped, %d SLVT, WNS %.1f ps" \
    $pass $count $from $swapped $slvt [sta::worst_slack -max]]
  if {$count < $endpoints} {
    if {$swapped < 100} break
  } elseif {$swapped < $endpoints} {
    set endpoints [expr {2 * $endpoints}]
  }
}
puts [format "SLVT swap: %d of %d cells SLVT (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_tns
report_wns
source $::env(HTC_FLOW_LIB)
puts [htc_corner_slack]

orfs_write_db $::env(RESULTS_DIR)/3_7_slvt_swap.odb
