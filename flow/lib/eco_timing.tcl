# -----------------------------------------------------------------------------
# eco_timing.tcl  Slew, setup and hold repair on a routed database
# -----------------------------------------------------------------------------
# Runs through ORFS (make run) for its corners, cell lists and repair
# settings. Environment: HTC_ECO_IN (routed database), HTC_SPEF_SLOW,
# HTC_SPEF_FAST, HTC_SDC_FILE, HTC_ECO_OUT (repaired database with the
# global routes of its changed nets, for eco_route.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTC_ECO_IN)
set block [ord::get_db_block]

# The port budgets count from the registers' mean clock arrival, so the
# parasitics are read before the constraints
read_spef -corner slow $::env(HTC_SPEF_SLOW)
read_spef -corner fast $::env(HTC_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(HTC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "Slew violations: [sta::max_slew_violation_count]"

# Cells and nets as routed
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [pin_signature $net]
}

# Repair
# Every net keeps its extracted parasitics, and no estimate is made for the
# nets that repair makes or changes (EST-0027): resized cells are timed
# exactly, and a new buffer's output net without its wire until the final
# extraction. Placement estimates on the changed nets were tried on a
# small block and came out 15 ps worse after the route.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]

# SLVT for setup repair alone (HTC_ECO_SLVT = 1). A swap keeps the cell's
# footprint and pins, so its nets keep their routes. The level's other
# dont-use patterns still bar the SLVT flops, clock gates and small cells.
set eco_slvt [expr {[info exists ::env(HTC_ECO_SLVT)] && $::env(HTC_ECO_SLVT)}]
if {$eco_slvt} {
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
}
remove_fillers
global_route -start_incremental

# Design repair and setup buffering stay off unless HTC_ECO_BUFFERS is 1:
# on the routed slice of e98f651 the design repair's new buffers came out
# with nets longer than the estimate that placed them (slew up to 567.5 ps
# on 21 clock gate enables). Setup repair then only sizes cells, swaps
# pins and threshold voltages, which keeps every net's route; hold repair
# still inserts its delay cells next to the pins it mends. Buffer removal
# is left out too: a net that it merges has no global route to estimate
# from, and repair stopped at such a net (RSZ-0074, 18 pins).
set eco_buffers [expr {[info exists ::env(HTC_ECO_BUFFERS)] && $::env(HTC_ECO_BUFFERS)}]
set ::env(TNS_END_PERCENT) $::env(HTC_ECO_TNS_END_PERCENT)
if {$eco_buffers} {
  repair_design_helper
  repair_timing_helper -setup
} else {
  repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
if {$eco_slvt} {
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set slvt_cells [llength [get_cells -quiet -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]]
  puts "SLVT cells after setup repair: $slvt_cells"
}
repair_timing_helper -hold

# Hold endpoints that repair left get a delay cell in front of the pin,
# the smallest that closes it, where setup has room for it
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  lappend hold_pins [get_full_name [get_property $path_end endpoint]]
}
set inserted 0
foreach name $hold_pins {
  set pin [get_pins $name]
  if {[get_property $pin slack_min] >= 0} continue
  if {[get_property $pin slack_max] < $::env(HTC_ECO_HOLD_SETUP_ROOM_PS)} {
    puts "Hold left at $name: [get_property $pin slack_min] ps, setup slack [get_property $pin slack_max] ps"
    continue
  }
  insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
    -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
  set buffer [get_cells eco_hold_$inserted]
  foreach cell [lrange $hold_cells 1 end] {
    if {[get_property $pin slack_min] >= 0} break
    replace_cell $buffer $cell
  }
  puts [format "Hold at %s: %s, hold %.1f ps and setup %.1f ps after" $name \
    [get_property $buffer ref_name] [get_property $pin slack_min] [get_property $pin slack_max]]
  incr inserted
}
puts "Hold delay cells inserted: $inserted"

# Only new and resized cells are legalized, with every other placed cell
# held where it was routed. Where the gaps between held cells are too
# small, the legalizer runs again with all cells free, and the nets of the
# cells that it moves are routed again too.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "Cells held: [llength $held] of [llength [$block getInsts]]"
set legalized [expr {![catch {detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]}]}]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
if {!$legalized} {
  puts "Legalization with the routed cells held failed; legalizing with all cells free"
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
}
set moved 0
foreach inst $held {
  if {[lindex [dict get $cells_before [$inst getName]] 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts "Routed cells moved by legalization: $moved"
check_placement -verbose
global_route -end_incremental -allow_congestion

# Wires of every net whose pins changed go, so that detailed routing
# takes them from their new guides
set changed 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [pin_signature $net]} continue
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Nets changed: $changed, wires destroyed here: $destroyed"

# The incremental global route saves no guide for a new net whose pins
# share one gcell, and the detailed router leaves such a net open. It gets
# guides over its pins' gcells on the lowest layers here.
proc gcell_span {lines low high} {
  set from [lindex $lines 0]
  set to [lindex $lines end]
  foreach line $lines {
    if {$line <= $low} { set from $line }
  }
  foreach line [lreverse $lines] {
    if {$line > $high} { set to $line }
  }
  return [list $from $to]
}
set grid [$block getGCellGrid]
set tech [[ord::get_db] getTech]
set guide_layers [lmap name {M1 M2 M3 M4} {$tech findLayer $name}]
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} continue
  if {[$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  lappend boxes {*}[lmap bterm [$net getBTerms] {$bterm getBBox}]
  set xs [concat {*}[lmap box $boxes {list [$box xMin] [$box xMax]}]]
  set ys [concat {*}[lmap box $boxes {list [$box yMin] [$box yMax]}]]
  lassign [gcell_span [$grid getGridX] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] x0 x1
  lassign [gcell_span [$grid getGridY] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] y0 y1
  foreach layer $guide_layers via_layer [lrange $guide_layers 1 end] {
    if {$layer eq ""} break
    if {$via_layer eq ""} { set via_layer $layer }
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  incr guided
}
puts "Nets given guides here: $guided"

puts "After repair, before the route (estimate: new nets carry no wire)"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "Slew violations: [sta::max_slew_violation_count]"

write_db $::env(HTC_ECO_OUT)
