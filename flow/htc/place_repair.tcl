# -----------------------------------------------------------------------------
# place_repair.tcl  Bounded setup repair of the placed top
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Constraints in func mode. In the flow's own mode scan_en is free, and
# its input delay to every scan flop's SE pin took the repair's
# first passes, for paths that shift only at 10 ns.
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_tns
report_wns

# Setup repair on ideal clocks
# Most failing endpoints miss by logic depth, so each round of the repair
# takes the worst HTC_PLACE_REPAIR_TNS percent of them, and its passes and
# iterations are bounded (one round for each entry of
# HTC_PLACE_REPAIR_ITERATIONS). Buffer removal is left out: it took out and
# put back some 240 buffers on one path of the top in 800 iterations, with
# no gain.
#
# Each round leaves chains of up to 16 BUFx6f in series, each with one load,
# on critical paths (300 ps from the ring's read data to the
# new-first-block count), so the round's rebuffer cells with a single load
# are removed after it. The list is checked first, because remove_buffers
# with no names strips every buffer of the design.
set block [ord::get_db_block]
foreach iterations $::env(HTC_PLACE_REPAIR_ITERATIONS) {
  set start [clock seconds]
  repair_timing -setup -repair_tns $::env(HTC_PLACE_REPAIR_TNS) \
    -max_passes $::env(HTC_PLACE_REPAIR_PASSES) -max_iterations $iterations \
    -skip_buffer_removal -skip_last_gasp -verbose
  puts "Setup repair of $iterations iterations took [expr {[clock seconds] - $start}] s"

  set single {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [llength [lsearch -all -inline -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    if {$loads == 1} {
      lappend single [$inst getName]
    }
  }
  puts "Rebuffer cells with a single load: [llength $single]"
  if {[llength $single]} {
    remove_buffers {*}$single
  }
  report_tns
  report_wns
}

# Legalization
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_wns
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
