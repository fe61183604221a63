# -----------------------------------------------------------------------------
# resize.tcl  Scan flops sized by fanout before the resize step
# -----------------------------------------------------------------------------
# ORFS hook before the resize step's repair. Scan flops are on the dont-use
# list, so that synthesis maps plain flops for the scan replacement, and no
# repair can size a flop after that. The resize step buffered every heavy
# flop net instead: a bank's read select of 33 pins within 9 by 22 um got
# nine buffers, six deep, 255 ps at placement, and on the slice of c1d645b
# the step added 9,508 buffers (1,420 um2). Every scan flop that drives at
# least HTC_FLOP_SIZE_FANOUT pins is therefore given the x4 drive of its
# threshold voltage here.
set db [ord::get_db]
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^SDFHx[123](_ASAP7_75t_[RL])$} [[$inst getMaster] getName] -> vt]} continue
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} continue
  if {[llength [[$output getNet] getITerms]] - 1 < $::env(HTC_FLOP_SIZE_FANOUT)} continue
  if {[$inst swapMaster [$db findMaster SDFHx4$vt]]} {
    incr sized
  }
}
puts "Scan flops sized up to x4: $sized"
