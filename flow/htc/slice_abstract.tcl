# -----------------------------------------------------------------------------
# slice_abstract.tcl  Current slice abstract into a top database
# -----------------------------------------------------------------------------
# Environment: HTC_ODB (top database, rewritten), HTC_SLICE_LEF (the slice's
# abstract). The top can be placed on the abstract of the slice's tree
# database, whose obstructions differ from the routed slice's, while
# sign-off compares the top's slice master with the routed abstract. The
# slices therefore move to a master read from HTC_SLICE_LEF before the
# detailed route. Pins must match, or swapMaster fails. No Liberty is read,
# so the timer takes no part in the swap.
read_db $::env(HTC_ODB)
set db [ord::get_db]
set folder [file dirname $::env(HTC_ODB)]

proc slice_instances {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

proc move_slices {from master} {
  set moved 0
  foreach slice [slice_instances $from] {
    if {![$slice swapMaster $master]} {
      error "slice_abstract.tcl: [$slice getName] did not take [$master getName]"
    }
    incr moved
  }
  if {$moved != 4} {
    error "slice_abstract.tcl: $moved slices on $from, 4 expected"
  }
}

# Abstract under a temporary name
set source [open $::env(HTC_SLICE_LEF)]
set text [read $source]
close $source
if {![regsub -line {^MACRO htc_slice$} $text {MACRO htc_slice_next} text] ||
    ![regsub -line {^END htc_slice$} $text {END htc_slice_next} text]} {
  error "slice_abstract.tcl: no macro htc_slice in $::env(HTC_SLICE_LEF)"
}
set path [file join $folder htc_slice_next.lef]
set output [open $path w]
puts -nonewline $output $text
close $output
read_lef $path

# Old master out, then the abstract again under its own name
set old [$db findMaster htc_slice]
set old_library [$old getLib]
if {[llength [$old_library getMasters]] != 1} {
  error "slice_abstract.tcl: library [$old_library getName] holds more than the slice"
}
move_slices htc_slice [$db findMaster htc_slice_next]
odb::dbLib_destroy $old_library
read_lef $::env(HTC_SLICE_LEF)
move_slices htc_slice_next [$db findMaster htc_slice]
odb::dbLib_destroy [$db findLib htc_slice_next]
file delete $path

set master [$db findMaster htc_slice]
puts "Slices on the abstract of $::env(HTC_SLICE_LEF):\
  [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
write_db $::env(HTC_ODB)
