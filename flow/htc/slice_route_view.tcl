# -----------------------------------------------------------------------------
# slice_route_view.tcl  Slice abstract as the global router reads it
# -----------------------------------------------------------------------------
# The global router copies a block's obstructions on the layer below its top
# routing layer onto the top layer, taking that layer as unreachable there.
# The slice's M6 obstructions thus cost the top M7 across each of the
# slice's M6 straps, although M7 over the slices is the top's own. During
# global routing the slices therefore take a copy of their abstract without
# the M6 obstructions that the top's M6 keep-out (place.tcl) already covers,
# and they return to the real abstract before detailed routing.

# Copy of the slice abstract under the name htc_slice_grt, written to folder
proc htc_slice_router_master {folder} {
  set db [ord::get_db]
  set copy [$db findMaster htc_slice_grt]
  if {$copy ne "NULL"} {
    return $copy
  }
  set block [ord::get_db_block]

  # M6 keep-out boxes that the top placed over the slices
  set keep_out {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set slices [htc_macros_of htc_slice]

  # Every slice M6 obstruction is left out of the copy. Where a slice has one
  # outside the keep-out, the top gets an M6 obstruction of the same box
  # over that slice, because kept in the copy it also closed M7 above it.
  # A slice routed with dense M6 over two bank columns had nine such boxes
  # up to 36 by 89 um, and the top's global route then overflowed on
  # 11,123 gcells.
  set units [$block getDbUnitsPerMicron]
  set source [open $::env(HTC_SLICE_LEF)]
  set lines [split [read $source] "\n"]
  close $source
  set text {}
  set section ""
  set layer ""
  set dropped 0
  set moved 0
  set uncovered {}
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {$section eq "obs" && $layer eq "M6" &&
              [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      set inside 1
      foreach slice $slices {
        set box [$slice getBBox]
        set width [[$slice getMaster] getWidth]
        set height [[$slice getMaster] getHeight]
        set low_x [expr {round($x0 * $units)}]
        set high_x [expr {round($x1 * $units)}]
        set low_y [expr {round($y0 * $units)}]
        set high_y [expr {round($y1 * $units)}]
        switch [$slice getOrient] {
          R0   { }
          MX   { lassign [list [expr {$height - $high_y}] [expr {$height - $low_y}]] low_y high_y }
          MY   { lassign [list [expr {$width - $high_x}] [expr {$width - $low_x}]] low_x high_x }
          R180 {
            lassign [list [expr {$width - $high_x}] [expr {$width - $low_x}]] low_x high_x
            lassign [list [expr {$height - $high_y}] [expr {$height - $low_y}]] low_y high_y
          }
          default { error "slice_route_view.tcl: [$slice getName] has orientation [$slice getOrient]" }
        }
        set low_x [expr {$low_x + [$box xMin]}]
        set high_x [expr {$high_x + [$box xMin]}]
        set low_y [expr {$low_y + [$box yMin]}]
        set high_y [expr {$high_y + [$box yMin]}]
        set covered 0
        foreach keep $keep_out {
          lassign $keep keep_x0 keep_y0 keep_x1 keep_y1
          if {$low_x >= $keep_x0 && $low_y >= $keep_y0 &&
              $high_x <= $keep_x1 && $high_y <= $keep_y1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          set inside 0
          lappend uncovered [list $low_x $low_y $high_x $high_y]
        }
      }
      if {!$inside} {
        foreach box $uncovered {
          odb::dbObstruction_create $block $m6 {*}$box
        }
        set uncovered {}
        incr moved
      }
      incr dropped
      continue
    }
    if {[regexp {^MACRO htc_slice$} $line]} {
      set line "MACRO htc_slice_grt"
    } elseif {[regexp {^END htc_slice$} $line]} {
      set line "END htc_slice_grt"
    }
    lappend text $line
  }

  # An M6 layer statement left without rectangles is legal LEF
  set path [file join $folder htc_slice_grt.lef]
  set output [open $path w]
  puts $output [join $text "\n"]
  close $output
  read_lef $path
  puts "Slice router view: $dropped M6 obstructions left out, $moved of them outside the keep-out drawn on the top ($path)"

  # The timer needs a cell of the new name before the slices can change
  # master: without one, swapMaster crashes in its callback
  if {[llength [get_lib_cells -quiet */htc_slice]]} {
    set source [open $::env(HTC_SLICE_LIB)]
    set liberty [read $source]
    close $source
    regsub {^library \(([^)]*)\)} $liberty {library (\1_grt)} liberty
    regsub {cell \("htc_slice"\)} $liberty {cell ("htc_slice_grt")} liberty
    set path [file join $folder htc_slice_grt.lib]
    set output [open $path w]
    puts -nonewline $output $liberty
    close $output
    htc_read_liberty_every_corner $path
  }
  return [$db findMaster htc_slice_grt]
}

# Put every slice on the router's copy (router) or the real abstract (block)
proc htc_slice_view {view folder} {
  set db [ord::get_db]
  if {$view eq "router"} {
    set from htc_slice
    set master [htc_slice_router_master $folder]
  } else {
    set from htc_slice_grt
    set master [$db findMaster htc_slice]
  }
  set moved 0
  foreach slice [htc_macros_of $from] {
    if {![$slice swapMaster $master]} {
      error "slice_route_view.tcl: [$slice getName] did not take [$master getName]"
    }
    incr moved
  }
  puts "Slices on [$master getName]: $moved"

  # The copy leaves no trace in the database that the later stages read
  if {$view eq "block"} {
    set library [$db findLib htc_slice_grt]
    if {$library ne "NULL"} {
      odb::dbLib_destroy $library
    }
  }
}
