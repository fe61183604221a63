# -----------------------------------------------------------------------------
# eco_route.tcl  Detailed route and fill after a post-route repair
# -----------------------------------------------------------------------------
# Runs through ORFS (make run). Environment: HTC_ECO_IN (database of
# eco_timing.tcl), HTC_ECO_OUT, HTC_ECO_DRC (router's report) and
# HTC_ECO_PINS (optional: pins without access point in an earlier session).
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HTC_ECO_IN)
set block [ord::get_db_block]

set route_args [list -output_drc $::env(HTC_ECO_DRC) -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop with DRT-1231 on a pin without an access point, on
# nets that the repair did not touch. The stage then ends, and make runs
# it again in a new session with those nets' wires destroyed too. A second
# detailed_route in the session that failed, on the slice of 38df529,
# ended with 55 violations.
proc pin_net {block name} {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set term [$block findBTerm $name]
  if {$inst ne "NULL"} {
    set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  }
  if {$term eq "NULL"} {
    return NULL
  }
  return [$term getNet]
}

if {[info exists ::env(HTC_ECO_PINS)]} {
  foreach name [regexp -all -inline {\S+} $::env(HTC_ECO_PINS)] {
    set net [pin_net $block $name]
    if {$net eq "NULL"} {
      error "eco_route.tcl: no net on pin $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "DRT-1231 on $name before: the wires of [$net getName] go"
  }
}
detailed_route {*}$route_args

# Violations left
set violations 0
set report [open $::env(HTC_ECO_DRC)]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts "Routing violations left: $violations"
if {$violations > 0} {
  error "eco_route.tcl: $violations routing violations left, see $::env(HTC_ECO_DRC)"
}

if {![design_is_routed]} {
  error "eco_route.tcl: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(HTC_ECO_OUT)
