# -----------------------------------------------------------------------------
# ir_report.tcl  Top static IR drop at the slices and the band
# -----------------------------------------------------------------------------
# Environment: HTC_ODB, HTC_LIBS, HTC_SDC, HTC_VOLTAGE, HTC_OUT (folder for
# the voltage and current files), HTC_SLICE_MW (power of each slice) and
# HTC_CELL_MW (the top's standard cells together).
read_db $::env(HTC_ODB)
foreach lib $::env(HTC_LIBS) {
  read_liberty $lib
}
read_sdc $::env(HTC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(PROJECT_ROOT)/flow/htc/final.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(HTC_OUT)
file mkdir $out

set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    incr placed
  }
}
if {$placed} {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Instance power
# -----------------------------------------------------------------------------
# The slices draw the power of their own run. The standard cells share
# HTC_CELL_MW in proportion to their power at the tool's default activity.
# A memory draws its Liberty power at that activity plus the power that the
# specification adds for the static drop.
set macro_watts [dict create fakeram_256x128 3.0e-3 fakeram_256x64 1.8e-3 fakeregfile_128x64 1.2e-3 \
  fakeregfile_64x64 1.2e-3]
set slice_watts [expr {1e-3 * $::env(HTC_SLICE_MW)}]
set cell_watts [expr {1e-3 * $::env(HTC_CELL_MW)}]
set slices {}
set cells {}
set memories {}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "htc_slice"} {
    lappend slices $inst
    continue
  }
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} continue
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  if {[$master isBlock]} {
    if {[dict exists $macro_watts [$master getName]]} {
      set power [expr {$power + [dict get $macro_watts [$master getName]]}]
    }
    lappend memories $inst $power
    continue
  }
  if {$power <= 0.0} continue
  lappend cells $inst $power
  set total [expr {$total + $power}]
}
if {[llength $slices] != 4} {
  error "ir_report.tcl: [llength $slices] slices, 4 expected"
}
if {$total <= 0.0} {
  error "ir_report.tcl: the standard cells draw no power"
}
set scale [expr {$cell_watts / $total}]
set watts [dict create]
foreach {inst power} $cells {
  set power [expr {$power * $scale}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  dict set watts [string map {\\ {}} [$inst getName]] $power
}
set memory_total 0.0
foreach {inst power} $memories {
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  dict set watts [string map {\\ {}} [$inst getName]] $power
  set memory_total [expr {$memory_total + $power}]
}
foreach inst $slices {
  set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
  dict set watts [$inst getName] $slice_watts
}
# Instance power as set, for a map of the current
set file [open $out/power.csv w]
puts $file "Instance,Master,X location,Y location,Power mW"
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  puts $file [format "%s,%s,%.3f,%.3f,%.6f" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {1e3 * [dict get $watts $name]}]]
}
close $file

puts [format "Power: slices 4 x %.2f mW, %d memories %.2f mW, %d cells %.2f mW (%.2f mW at default activity)" \
  [expr {1e3 * $slice_watts}] [expr {[llength $memories] / 2}] [expr {1e3 * $memory_total}] \
  [expr {[llength $cells] / 2}] [expr {1e3 * $cell_watts}] [expr {1e3 * $total}]]

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------
set supply $::env(HTC_VOLTAGE)
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv \
    -enable_em -em_outfile $out/$net.current.csv
}

# -----------------------------------------------------------------------------
# Worst instances by kind
# -----------------------------------------------------------------------------
set kinds [dict create]
foreach inst $slices {
  dict set kinds [$inst getName] slice
}
foreach {inst power} $memories {
  dict set kinds [string map {\\ {}} [$inst getName]] memory
}

foreach {net voltage} [list VDD $supply VSS 0.0] {
  set worst [dict create]
  set file [open $out/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set name [string map {\\ {}} [lindex $fields 0]]
    set drop [expr {abs([lindex $fields end] - $voltage)}]
    set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "cell"}]
    if {$kind eq "cell"} {
      set key cell
    } else {
      set key $name
    }
    if {![dict exists $worst $key] || $drop > [lindex [dict get $worst $key] 1]} {
      dict set worst $key [list $name $drop [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $file
  if {![dict size $worst]} {
    error "ir_report.tcl: no voltages in $out/$net.voltage.csv"
  }

  puts [format "%-4s %-7s %-48s %9s %7s %9s %9s %9s" Net Kind Instance "Drop mV" "%" "x um" "y um" "mW"]
  # Every slice, the five worst memories and the worst standard cell
  set memory_drops {}
  foreach {inst power} $memories {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $worst $name]} {
      lappend memory_drops [list $name [lindex [dict get $worst $name] 1]]
    }
  }
  set memory_keys [lmap entry [lrange [lsort -real -decreasing -index 1 $memory_drops] 0 4] {lindex $entry 0}]
  foreach key [concat [lsort [lmap inst $slices {$inst getName}]] $memory_keys cell] {
    if {![dict exists $worst $key]} continue
    lassign [dict get $worst $key] name drop x y
    set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "cell"}]
    set power [expr {[dict exists $watts $name] ? 1e3 * [dict get $watts $name] : 0.0}]
    puts [format "%-4s %-7s %-48s %9.3f %7.3f %9.3f %9.3f %9.3f" $net $kind $name \
      [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] $x $y $power]
  }
}
