# -----------------------------------------------------------------------------
# ir_report.tcl  Slice static IR drop and its worst cells
# -----------------------------------------------------------------------------
# Environment: HTC_ODB, HTC_LIBS (one corner), HTC_SDC, HTC_VOLTAGE,
# HTC_OUT (folder for the voltage files), and HTC_SPEF where the database is
# routed. Without a SPEF the wires are estimated from placement, with the
# clock on M5 as in the flow. The analysis is the one of the flow's final
# report (analyze_power_grid with the tool's default activity).
read_db $::env(HTC_ODB)
foreach lib $::env(HTC_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(HTC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(HTC_SPEF)] && $::env(HTC_SPEF) ne ""} {
  read_spef $::env(HTC_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(HTC_OUT)
file mkdir $out

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------
set supply $::env(HTC_VOLTAGE)
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
}

# Worst drop of every cell on either rail
set drops [dict create]
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set file [open $out/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set name [lindex $fields 0]
    set drop [expr {abs([lindex $fields end] - $voltage)}]
    if {![dict exists $drops $name] || $drop > [lindex [dict get $drops $name] 1]} {
      dict set drops $name [list $net $drop]
    }
  }
  close $file
}
if {![dict size $drops]} {
  error "ir_report.tcl: no cell voltages in $out"
}

# -----------------------------------------------------------------------------
# Rails and via stacks
# -----------------------------------------------------------------------------
# The M1 and M2 rails reach the M5 straps through M2 to M3 via stacks. For
# every rail the x of its stacks is kept, by net and rail y.
set stacks [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend stacks $net,$y [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
foreach key [dict keys $stacks] {
  dict set stacks $key [lsort -integer [dict get $stacks $key]]
}

set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}

# Nearest stack on the rails of a cell, both rails, and whether its rails
# have a stack on each side of it within its row
proc htc_rail_feed {inst} {
  upvar stacks stacks segments segments
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest ""
  set sides 2
  foreach net {VDD VSS} {
    set xs {}
    foreach y [list [$box yMin] [$box yMax]] {
      if {[dict exists $stacks $net,$y]} {
        set xs [dict get $stacks $net,$y]
      }
    }
    set row_min 0
    set row_max 0
    foreach segment [expr {[dict exists $segments [$box yMin]] ? [dict get $segments [$box yMin]] : {}}] {
      lassign $segment row_min row_max
      if {$centre >= $row_min && $centre <= $row_max} break
    }
    set left 0
    set right 0
    foreach x $xs {
      set distance [expr {abs($x - $centre)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
      if {$x >= $row_min && $x <= [$box xMin]} {
        set left 1
      }
      if {$x <= $row_max && $x >= [$box xMax]} {
        set right 1
      }
    }
    set sides [expr {min($sides, $left + $right)}]
  }
  list $nearest $sides
}

proc htc_row_end {inst} {
  upvar segments segments
  set box [$inst getBBox]
  set best ""
  foreach segment [expr {[dict exists $segments [$box yMin]] ? [dict get $segments [$box yMin]] : {}}] {
    lassign $segment row_min row_max
    if {[$box xMin] >= $row_min && [$box xMax] <= $row_max} {
      set best [expr {min([$box xMin] - $row_min, $row_max - [$box xMax])}]
    }
  }
  return $best
}

proc htc_power {inst} {
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} {
    return 0.0
  }
  lindex [sta::instance_power $cell [sta::cmd_scene]] 3
}

# -----------------------------------------------------------------------------
# Worst cells
# -----------------------------------------------------------------------------
set worst {}
dict for {name entry} $drops {
  lappend worst [list $name {*}$entry]
}
set worst [lsort -real -decreasing -index 2 $worst]
puts [format "Worst static drop %.3f mV (%.3f%% of %.2f V) on %s at %s" \
  [expr {1e3 * [lindex $worst 0 2]}] [expr {100.0 * [lindex $worst 0 2] / $supply}] $supply \
  [lindex $worst 0 1] [lindex $worst 0 0]]
puts [format "%-56s %-20s %8s %7s %4s %8s %7s %8s %8s %5s" Cell Master x y Rail "Drop mV" "uW" \
  "End um" "Stack um" Sides]
set shown 0
foreach entry $worst {
  lassign $entry name net drop
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {[string match PHY_EDGE* $name] || [string match TAP_* $name] || [string match FILLER* $name]} continue
  lassign [$inst getLocation] x y
  set end [htc_row_end $inst]
  lassign [htc_rail_feed $inst] stack sides
  puts [format "%-56s %-20s %8.3f %7.3f %4s %8.3f %7.1f %8s %8s %5d" $name $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net [expr {1e3 * $drop}] \
    [expr {1e6 * [htc_power $inst]}] \
    [expr {$end eq "" ? "-" : [format %.3f [expr {double($end) / $dbu}]]}] \
    [expr {$stack eq "" ? "-" : [format %.3f [expr {double($stack) / $dbu}]]}] $sides]
  if {[incr shown] >= 25} break
}

# -----------------------------------------------------------------------------
# Large clock cells
# -----------------------------------------------------------------------------
# Every clock buffer of 12 or more, with its drop, its distance to the row's
# end and whether both rails are fed from each side
set large {}
foreach inst [$block getInsts] {
  if {![regexp {^BUFx(12|16|24)} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set drop [expr {[dict exists $drops [$inst getName]] ? [lindex [dict get $drops [$inst getName]] 1] : 0.0}]
  lassign [htc_rail_feed $inst] stack sides
  set end [htc_row_end $inst]
  lappend large [list [$inst getName] $drop $sides $end]
}
set one_side [llength [lsearch -all -index 2 $large 1]]
set no_side [llength [lsearch -all -index 2 $large 0]]
puts [format "Large clock buffers: %d, %d with a rail fed from one side only, %d from neither" \
  [llength $large] $one_side $no_side]
foreach {label sides} {"fed from both sides" 2 "fed from one side" 1} {
  set values [lsort -real -decreasing [lmap entry [lsearch -all -inline -index 2 $large $sides] {lindex $entry 1}]]
  if {[llength $values]} {
    puts [format "Large clock buffers %s: worst drop %.3f mV, tenth worst %.3f mV" $label \
      [expr {1e3 * [lindex $values 0]}] [expr {1e3 * [lindex $values [expr {min(9, [llength $values] - 1)}]]}]]
  }
}
