# -----------------------------------------------------------------------------
# post_cts.tcl  Constraints with the built tree, then timing repair
# -----------------------------------------------------------------------------
# ORFS hook (POST_CTS_TCL) with SKIP_CTS_REPAIR_TIMING=1. The port budgets
# count from the registers' mean clock arrival, which exists only once the
# tree is built, so the committed SDC is read again before repair.
set block [ord::get_db_block]

# Macro clock pins
# Each pin that the PRE_CTS hook took off the clock net gets a copy of the
# leaf driver that stands nearest, on that driver's input net, so a macro is
# clocked with the flops around it. A leaf is a net from a tree buffer that
# reaches flop clock pins directly and traces back to the clock port through
# buffers alone, never through a clock gate.
proc htc_free_clock_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

if {[info exists ::htc_macro_clock_pins]} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
          if {[htc_free_clock_net [$iterm getNet]]} {
            lappend leaves [list $inst [$iterm getNet]]
          }
          break
        }
      }
    }
  }
  puts "Leaf clock nets outside the clock gates: [llength $leaves]"
  set copies {}
  foreach entry $::htc_macro_clock_pins {
    lassign $entry name pin
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "post_cts.tcl: no leaf clock net found for $name/$pin"
    }

    # The bank gets a driver of its own because its clock pin takes 25 fF,
    # as much as 40 flops. On a shared leaf it doubled the driver's slew,
    # and those leaves had the slowest clock edges once the far sinks had
    # drivers of their own.
    set leaf_driver [lindex $best 0]
    set copy [odb::dbInst_create $block [$leaf_driver getMaster] clkmacro_[llength $copies]]
    lassign [$leaf_driver getLocation] leaf_x leaf_y
    $copy setLocation $leaf_x $leaf_y
    $copy setPlacementStatus PLACED
    $copy setSourceType TIMING
    if {[llength [info commands htc_tree_on_stack]]} {
      htc_tree_on_stack $copy $leaf_x $leaf_y
    }
    [$copy findITerm A] connect [[$leaf_driver findITerm A] getNet]
    set macro_net [odb::dbNet_create $block clkmacro_net_[llength $copies]]
    $macro_net setSigType CLOCK
    [$copy findITerm Y] connect $macro_net
    $iterm connect $macro_net
    lappend copies $copy
    puts [format "Clock pin %s/%s on a copy of %s, %.1f um away" $name $pin \
      [$leaf_driver getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

set ::clock_tree_built 1
global_connect
read_sdc $::env(HTC_SDC_FILE)
estimate_parasitics -placement

# Far sinks of the leaf nets, where the level asks for it
if {[env_var_exists_and_non_empty HTC_CLOCK_LEAF_SPAN_UM]} {
  source [file join [file dirname [info script]] clock_leaves.tcl]
  global_connect
  estimate_parasitics -placement
}

# Early branches, where the level asks for it
if {[info exists ::env(HTC_CLOCK_TRIM_PS)]} {
  source [file join [file dirname [info script]] clock_trim.tcl]
  global_connect
  estimate_parasitics -placement
}

# Hold buffers
# The banks want 50 ps of hold on every input at every corner. At FF a
# BUFx2 gives about 14 ps and HB4xp67 about 35 ps in 1.4 times the area, so
# the platform's ban on xp cells is lifted for the HB delay cells here, in
# RVT and LVT. The slice reads SLVT for its clock tree alone.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]

repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose

# Tree and slack after repair
report_clock_latency -clocks [all_clocks]
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -min
