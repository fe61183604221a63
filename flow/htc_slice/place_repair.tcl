# -----------------------------------------------------------------------------
# place_repair.tcl  Slice settings ahead of the placement's repair
# -----------------------------------------------------------------------------
# The flow's repair after placement sets no dont-use list of its own, and
# with SLVT read for the clock tree it swapped 1,318 cells to SLVT
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Read crossbar drivers
# Each chain gate of the read crossbar drives a wire past one or two banks
# to the next bank's gate or to the top module. On the routed slice the
# AO221x1 gates of the writeback chains gave 160 to 230 ps of slew and up
# to 134 ps a stage, where AO221x2 gives about 75, and every repair before
# it, on lighter wire estimates, had left them at x1. Every logic cell of a
# bank whose output leaves the bank is therefore sized up to x2 here.
set block [ord::get_db_block]
set db [ord::get_db]
set sized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(g_bank\\\[\d+\\\]\.u_bank/)} $name -> bank]} continue
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^([A-Z0-9a-z]+)x1(_ASAP7_75t_[RL])$} $master_name -> base vt]} continue
  if {[regexp {^(DFF|SDF|ICG)} $base]} continue
  set stronger [$db findMaster ${base}x2$vt]
  if {$stronger eq "NULL"} continue
  set leaves 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      if {[string first $bank [[$load getInst] getName]] != 0} {
        set leaves 1
        break
      }
    }
  }
  if {$leaves && [$inst swapMaster $stronger]} {
    incr sized
  }
}
puts "Read crossbar drivers sized up to x2: $sized"
