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
# nets that the repair did not touch. Those nets lose their wires too and
# the route runs again.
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

proc unroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "DRT-1231 on [$net getName]: its wires go"
  }
}

set pins_done {}
if {[info exists ::env(HTC_ECO_PINS)]} {
  set pins_done [regexp -all -inline {\S+} $::env(HTC_ECO_PINS)]
  unroute [lsort -unique [lsearch -all -inline -not [lmap name $pins_done {pin_net $block $name}] NULL]]
}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} break

  set nets {}
  foreach {match name} [regexp -all -inline -- {Pin (\S+) does not have access point} $output] {
    if {$name in $pins_done} continue
    lappend pins_done $name
    set net [pin_net $block $name]
    if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  if {$attempt > 3 || ![llength $nets]} {
    error "eco_route.tcl: detailed route failed: $message"
  }
  unroute $nets
}

if {![design_is_routed]} {
  error "eco_route.tcl: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(HTC_ECO_OUT)
