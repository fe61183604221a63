# -----------------------------------------------------------------------------
# write_mode_sdc.tcl  Hand-off SDC of one mode from the committed SDC
# -----------------------------------------------------------------------------
# Environment: HTC_ODB, HTC_LIBS and HTC_FAST_LIBS (slow and fast corner),
# HTC_SPEF (optional; placement parasitics without it), HTC_PROPAGATED (1
# for a database with its tree but no SPEF), HTC_SDC, HTC_MODE (func or
# shift), HTC_MODE_SDC (the file written), HTC_NETLIST (optional, a netlist
# of the database).
#
# Each constraint command that the committed SDC runs in the mode is
# written with its objects by name, so the file needs neither the mode
# variable nor the sign-off installation. Comments of branches that the
# mode does not take are left out with their commands.
source [file join [file dirname [info script]] htc_procs.tcl]
read_db $::env(HTC_ODB)
htc_read_libraries

# Parasitics come first, because the port budgets count from the
# registers' mean clock arrival. ASAP7 has one set of extraction rules, so
# the one SPEF is read for each corner.
if {[info exists ::env(HTC_SPEF)] && $::env(HTC_SPEF) ne ""} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(HTC_SPEF)
  }
  set ::clock_tree_built 1
} else {
  if {[info exists ::env(HTC_PROPAGATED)] && $::env(HTC_PROPAGATED)} {
    set ::clock_tree_built 1
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

namespace eval htc_sdc {
  variable records {}
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
    set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing set_timing_derate set_driving_cell set_input_transition
    set_load set_input_delay set_output_delay set_max_transition set_max_fanout
    set_max_capacitance set_logic_zero set_logic_one group_path
  }
}

# -----------------------------------------------------------------------------
# Recording
# -----------------------------------------------------------------------------
# A command called from the SDC itself is recorded with its line; those
# that procedures of the SDC call are not
proc htc_sdc::record {command arguments frame} {
  variable records
  if {[dict get $frame type] ne "source" || ![dict exists $frame line]} {
    error "write_mode_sdc.tcl: $command called outside a sourced file"
  }
  lappend records [list [dict get $frame line] $command $arguments]
}

# OpenSTA reads the first word of each frame's command as a list to find
# the SDC's line, so the wrapper's own lines must parse as lists
foreach command $htc_sdc::commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::htc_sdc::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {[info level] == 1} {
      htc_sdc::record COMMAND $args [info frame -1]
    }
    uplevel 1 [linsert $args 0 ::htc_sdc::original_COMMAND]
  }]
}

set mode $::env(HTC_MODE)
if {$mode ni {func shift}} {
  error "write_mode_sdc.tcl: mode $mode is neither func nor shift"
}
set ::SIGNOFF_MODE $mode
source $::env(HTC_SDC)

foreach command $htc_sdc::commands {
  if {[info commands ::htc_sdc::original_$command] eq ""} continue
  rename ::$command {}
  rename ::htc_sdc::original_$command ::$command
}

# -----------------------------------------------------------------------------
# Objects by name
# -----------------------------------------------------------------------------
# Bits per bus of the design's ports, so that a whole bus is written as one
# pattern
set htc_sdc::bus_width [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> base]} {
    dict incr htc_sdc::bus_width $base
  }
}

proc htc_sdc::object_kind {word} {
  if {[regexp {^_[0-9a-f]+_p_(Port|Pin|Clock|LibertyCell|Instance|Net)$} $word -> kind]} {
    return $kind
  }
  return ""
}

proc htc_sdc::port_names {ports} {
  variable bus_width
  set bits [dict create]
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} {
      if {![dict exists $bits $base]} {
        lappend names $base\[*\]
      }
      dict lappend bits $base $name
    } else {
      lappend names $name
    }
  }
  # A bus given in part is written bit by bit
  set result {}
  foreach name $names {
    if {[regexp {^(.*)\[\*\]$} $name -> base] && [llength [dict get $bits $base]] != [dict get $bus_width $base]} {
      lappend result {*}[lsort -dictionary [dict get $bits $base]]
    } else {
      lappend result $name
    }
  }
  return $result
}

# Names in braces, eight to a line
proc htc_sdc::name_list {names} {
  set lines {}
  for {set i 0} {$i < [llength $names]} {incr i 8} {
    lappend lines [join [lrange $names $i [expr {$i + 7}]] " "]
  }
  return "{[join $lines " \\\n    "]}"
}

proc htc_sdc::format_argument {argument} {
  if {[catch {llength $argument} length] || $length == 0} {
    return [list $argument]
  }
  set kinds [lsort -unique [lmap word $argument {object_kind $word}]]
  set kind [lindex $kinds 0]
  if {[llength $kinds] != 1 || $kind eq ""} {
    return [list $argument]
  }
  switch $kind {
    Port        { return "\[get_ports [name_list [port_names $argument]]\]" }
    Pin         { return "\[get_pins [name_list [lmap pin $argument {get_full_name $pin}]]\]" }
    Clock       { return "\[get_clocks [name_list [lmap clock $argument {get_name $clock}]]\]" }
    Instance    { return "\[get_cells [name_list [lmap cell $argument {get_full_name $cell}]]\]" }
    Net         { return "\[get_nets [name_list [lmap net $argument {get_full_name $net}]]\]" }
    LibertyCell {
      # One cell per corner is loaded, so the library is left open
      set names [lsort -unique [lmap cell $argument {format */%s [$cell name]}]]
      return "\[get_lib_cells [name_list $names]\]"
    }
  }
}

# -----------------------------------------------------------------------------
# Comments of the committed SDC
# -----------------------------------------------------------------------------
set file [open $::env(HTC_SDC)]
set source_lines [split [read $file] "\n"]
close $file

# A constraint command that is not recorded would be missing from the file
foreach line $source_lines {
  if {[regexp {^\s*((set|create|remove|reset|unset)_[a-z_]+|group_path)\M} $line -> command]
      && $command ni $htc_sdc::commands} {
    error "write_mode_sdc.tcl: $command in $::env(HTC_SDC) is not recorded"
  }
}

# Blocks of comment lines: {first last top}, top for a block at column 0
set blocks {}
set first 0
for {set number 1} {$number <= [llength $source_lines] + 1} {incr number} {
  set line [lindex $source_lines [expr {$number - 1}]]
  set comment [regexp {^\s*#} $line]
  if {$comment && !$first} {
    set first $number
    set top [string match #* $line]
  } elseif {$first && (!$comment || [string match #* $line] != $top)} {
    lappend blocks [list $first [expr {$number - 1}] $top]
    set first [expr {$comment ? $number : 0}]
    set top [string match #* $line]
  }
}

# The title and the section of a line: the last ruled block and the last
# block at column 0 above it. The file's own banner and notes are replaced
# by this file's.
proc htc_sdc::section {blocks lines number {ruled 0}} {
  set found ""
  foreach block $blocks {
    lassign $block first last top
    if {!$top || $last >= $number || $first == 1} continue
    if {$ruled && ![string match "# ---*" [lindex $lines [expr {$first - 1}]]]} continue
    set found $block
  }
  return $found
}

# The indented comment that stands above a line, over plain statements
# but not past a block's start or end
proc htc_sdc::attached {blocks lines number} {
  for {set above [expr {$number - 1}]} {$above > 0} {incr above -1} {
    set line [lindex $lines [expr {$above - 1}]]
    if {[regexp {^\s+#} $line]} {
      foreach block $blocks {
        if {[lindex $block 1] == $above} {
          return $block
        }
      }
    }
    if {[string trim $line] eq "" || [regexp {^\S} $line] || [regexp {^\s*\}|\{\s*$} $line]} {
      return ""
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Hand-off SDC
# -----------------------------------------------------------------------------
set cell [[ord::get_db_block] getName]
set description "constraints"
if {[regexp {^#\s+\S+\s+(.*)$} [lindex $source_lines 1] -> banner]} {
  regsub {, func and shift modes$} $banner "" description
}
set rule "# [string repeat - 77]"
set output [open $::env(HTC_MODE_SDC) w]
puts $output $rule
puts $output "# [file tail $::env(HTC_MODE_SDC)]  $description, $mode mode"
puts $output $rule
set source_name [file join [file tail [file dirname $::env(HTC_SDC)]] [file tail $::env(HTC_SDC)]]
puts $output "# Written by flow/lib/write_mode_sdc.tcl from $source_name on the"
puts $output "# database [file tail $::env(HTC_ODB)] of $cell. Units are the kit's: ps and fF. Port"
puts $output "# delays count from the register clock pin nearest the mean clock arrival"
puts $output "# at SS and FF."

set written {}
foreach record $htc_sdc::records {
  lassign $record number command arguments
  foreach block [list [htc_sdc::section $blocks $source_lines $number 1] [htc_sdc::section $blocks $source_lines $number] \
    [htc_sdc::attached $blocks $source_lines $number]] {
    if {$block eq "" || $block in $written} continue
    lappend written $block
    lassign $block first last top
    if {$top} {
      puts $output ""
    }
    foreach line [lrange $source_lines [expr {$first - 1}] [expr {$last - 1}]] {
      puts $output [string trimleft $line]
    }
  }
  puts $output [join [concat $command [lmap argument $arguments {htc_sdc::format_argument $argument}]] " "]
}
close $output
puts "Written [llength $htc_sdc::records] commands of mode $mode to $::env(HTC_MODE_SDC)"

# Netlist without the cells that have no Liberty (taps, fill)
if {[info exists ::env(HTC_NETLIST)] && $::env(HTC_NETLIST) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![llength [get_lib_cells -quiet */[$master getName]]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(HTC_NETLIST)
}
