# -----------------------------------------------------------------------------
# check_view_sdc.tcl  Hand-off SDC of one mode on its level's netlist
# -----------------------------------------------------------------------------
# sta -exit scripts/check_view_sdc.tcl, with CHECK_SDC, CHECK_MODE (func or
# shift), CHECK_NETLIST, CHECK_TOP (its module) and CHECK_LIBS. The session
# has nothing of the sign-off installation, so a call into it fails the read.
source [file join [file dirname [info script]] checks_lib.tcl]
set check view_sdc

set sdc [required_file $check [required_env $check CHECK_SDC]]
set mode [required_env $check CHECK_MODE]
set netlist [required_file $check [required_env $check CHECK_NETLIST]]
set top [required_env $check CHECK_TOP]

# Case analysis and clk period of each mode
set cases [dict create \
  func  {scan_en 0 test_mode 0} \
  shift {scan_en 1 test_mode 1}]
set periods [dict create func 1176 shift 10000]
if {![dict exists $cases $mode]} {
  cannot_run $check "mode $mode is neither func nor shift"
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
foreach lib [required_env $check CHECK_LIBS] {
  required_file $check $lib
  if {[catch {read_liberty $lib} message]} {
    cannot_run $check "reading $lib: $message"
  }
}
if {[catch {read_verilog $netlist} message] || [catch {link_design $top} message]} {
  cannot_run $check "linking $top of $netlist: $message"
}

# -----------------------------------------------------------------------------
# Text: self-contained and fixed to its mode
# -----------------------------------------------------------------------------
set file [open $sdc]
set code {}
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend code $line
  }
}
close $file
figure sdc_lines [llength $code]

set sourced [lsearch -all -inline -regexp $code {^\s*source\s}]
target [expr {![llength $sourced]}] view_sdc_self_contained \
  [expr {[llength $sourced] ? "sources a file: [lindex $sourced 0]" : "no file sourced"}]
set installed [lsearch -all -inline -regexp $code {/opt/signoff|at_mean_arrival|mean_clock_arrival|SIGNOFF_MODE|env\(}]
target [expr {![llength $installed]}] view_sdc_installation \
  [expr {[llength $installed] ? "depends on the sign-off installation or the environment: [lindex $installed 0]" \
    : "no procedure or variable of the sign-off installation or the environment"}]

# The flow's own exceptions start at the test ports that each mode holds
set flow [lsearch -all -inline -regexp $code {^\s*set_(false_path|multicycle_path).*-from.*(scan_en|test_mode)}]
target [expr {![llength $flow]}] view_sdc_flow_exceptions \
  [expr {[llength $flow] ? "exception from a port under case analysis: [lindex $flow 0]" : "no exception from scan_en or test_mode"}]

# -----------------------------------------------------------------------------
# Read: no error and no unmatched object
# -----------------------------------------------------------------------------
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
foreach line [split $log "\n"] {
  if {$line ne ""} {
    note "read_sdc: $line"
  }
}
target [expr {!$failed}] view_sdc_read [expr {$failed ? "read_sdc stopped: $message" : "read without an error"}]
set unmatched [regexp -all -line {^Warning.* not found} $log]
set warnings [regexp -all -line {^Warning} $log]
figure unmatched_objects $unmatched
target [expr {$unmatched == 0}] view_sdc_unmatched "$unmatched objects named that the netlist does not have"
target [expr {$warnings == $unmatched}] view_sdc_warnings "[expr {$warnings - $unmatched}] other warnings"

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
dict for {port value} [dict get $cases $mode] {
  set found [get_ports -quiet $port]
  if {![llength $found]} {
    target 0 case_$port "$top has no port $port"
    continue
  }
  set held [sta::pin_case_logic_value [sta::get_port_pin $found]]
  set state [expr {$held in {0 1} ? "held at $held" : "not held"}]
  target [expr {$held eq $value}] case_$port "$port $state by case analysis ($value in $mode mode)"
}

set clock [get_clocks -quiet clk]
if {![llength $clock]} {
  target 0 period_clk "no clock clk"
} else {
  set period [format %.1f [get_property $clock period]]
  figure period_clk $period ps
  target [expr {abs($period - [dict get $periods $mode]) < 0.05}] period_clk \
    "clk period $period ps ([dict get $periods $mode] in $mode mode)"
}
verdict $check
