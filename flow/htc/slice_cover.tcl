# -----------------------------------------------------------------------------
# slice_cover.tcl  Slices as covered blocks while the grid is drawn
# -----------------------------------------------------------------------------
# pdngen cuts the top's straps only at a block's obstructions, and the
# slice's abstract from an early stage blocks M5 and M6 only at its own
# grid. The top's M5 and M6 straps then ran through the slices between
# their straps, where the routed slice has its signal wires. While the grid
# is drawn, the slices therefore take a copy of their abstract that covers
# M1 to M6 over the whole outline, and they return to the abstract after.
set ::htc_cover_layers {M1 M2 M3 M4 M5 M6}

proc htc_slice_cover_master {folder} {
  set db [ord::get_db]
  set source [open $::env(HTC_SLICE_LEF)]
  set text [read $source]
  close $source
  if {![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    error "slice_cover.tcl: no SIZE in $::env(HTC_SLICE_LEF)"
  }

  # Pins as they are, obstructions replaced by the cover
  set lines {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
      continue
    }
    if {$section eq "obs"} {
      if {[regexp {^\s*END\s*$} $line]} {
        set section ""
      }
      continue
    }
    if {[regexp {^END htc_slice$} $line]} {
      lappend lines "  OBS"
      foreach layer $::htc_cover_layers {
        lappend lines "    LAYER $layer ;" "      RECT 0 0 $width $height ;"
      }
      lappend lines "  END" "END htc_slice_cover"
      continue
    }
    if {[regexp {^MACRO htc_slice$} $line]} {
      set line "MACRO htc_slice_cover"
    }
    lappend lines $line
  }
  set path [file join $folder htc_slice_cover.lef]
  set output [open $path w]
  puts $output [join $lines "\n"]
  close $output
  read_lef $path

  # The timer needs a cell of the new name before the slices can change
  # master: without one, swapMaster crashes in its callback
  if {[llength [get_lib_cells -quiet */htc_slice]]} {
    set source [open $::env(HTC_SLICE_LIB)]
    set liberty [read $source]
    close $source
    regsub {^library \(([^)]*)\)} $liberty {library (\1_cover)} liberty
    regsub {cell \("htc_slice"\)} $liberty {cell ("htc_slice_cover")} liberty
    set path [file join $folder htc_slice_cover.lib]
    set output [open $path w]
    puts -nonewline $output $liberty
    close $output
    htc_read_liberty_every_corner $path
  }
  return [$db findMaster htc_slice_cover]
}

# Put every slice on the cover (on) or back on its abstract (off)
proc htc_slice_cover {state folder} {
  set db [ord::get_db]
  if {$state eq "on"} {
    set from htc_slice
    set master [htc_slice_cover_master $folder]
  } else {
    set from htc_slice_cover
    set master [$db findMaster htc_slice]
  }
  set moved 0
  foreach slice [htc_macros_of $from] {
    if {![$slice swapMaster $master]} {
      error "slice_cover.tcl: [$slice getName] did not take [$master getName]"
    }
    incr moved
  }
  if {$moved != 4} {
    error "slice_cover.tcl: $moved slices on $from, 4 expected"
  }
  puts "Slices on [$master getName]: $moved"
  if {$state eq "off"} {
    odb::dbLib_destroy [$db findLib htc_slice_cover]
  }
}
