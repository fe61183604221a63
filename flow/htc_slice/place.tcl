# -----------------------------------------------------------------------------
# place.tcl  Slice placement regions from the data flow
# -----------------------------------------------------------------------------
# ORFS hook before global placement. Left free, the placer put a bank's
# staging up to 60 um from the bank, across other banks, and every one of
# its 266 pins then crossed them. Each bank's own logic is therefore held to
# the side of its pair's column that its pins face. The global placer keeps
# all other cells out of a region, so the edge columns and the rows above
# the banks take the top module's registers.
source $::env(HTC_FLOW_LIB)

# Synthesis buffers go first, as timing-driven placement would remove
# them. One stands between each scan_out tie and its port, where the chain
# stitch expects the tie alone.
remove_buffers

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [htc_dbu $::env(HTC_BANK_HALO)]
set banks [htc_macros_of fakeram_256x128]

# A coordinate on the rows' site grid
proc htc_on_site {x} {
  set block [ord::get_db_block]
  set width [[[lindex [$block getRows] 0] getSite] getWidth]
  set origin [[$block getCoreArea] xMin]
  return [expr {$origin + round(double($x - $origin) / $width) * $width}]
}

# Region with the cells whose names start with one of the prefixes, over
# one or more boxes {x0 y0 x1 y1}
proc htc_region {name boxes prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set area [expr {$area + [htc_um [expr {$x1 - $x0}]] * [htc_um [expr {$y1 - $y0}]]}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $region addInst $inst
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "Region %-8s %7.1f um2 in %d boxes, %5d cells" $name $area [llength $boxes] $members]
}

# Banks: each on its pin side of the column, the two halves meeting in the
# middle, from the south edge to the north edge. Each region is one box.
# The global placer takes a region as its bounding box and sees no bank
# inside it: with the rows above the bank as a second box, it put a bank's
# logic over the bank itself at 50%, and legalization then packed it
# against the bank pins at 85 to 110% of the rows.
set bottom [$core yMin]
set top [$core yMax]
for {set i 0} {$i < [llength $banks]} {incr i 2} {
  set left_bank [lindex $banks $i]
  set right_bank [lindex $banks [expr {$i + 1}]]
  set x0 [expr {[[$left_bank getBBox] xMax] + $halo}]
  set x1 [expr {[[$right_bank getBBox] xMin] - $halo}]
  set middle [htc_on_site [expr {($x0 + $x1) / 2}]]
  set left_boxes [list [list $x0 $bottom $middle $top]]
  set right_boxes [list [list $middle $bottom $x1 $top]]
  foreach bank [list $left_bank $right_bank] boxes [list $left_boxes $right_boxes] {
    set prefix [string range [$bank getName] 0 [string last / [$bank getName]]]
    htc_region bank[htc_instance_index $bank] $boxes [list $prefix]
  }
}

# Output stage control: the registers whose next value wb_ready selects,
# with their select modules, in one box at the wb_ready pin. The port's
# budget leaves about 300 ps inside the slice. Left free, the placer put
# the FIFOs' read pointers and the stage's valid and cell registers 100 to
# 160 um west of the pin and 40 um north of it, since each read pointer bit
# selects 128 entry bits across the FIFO, and the longest of those paths
# missed setup at SS after the route. The read pointers' own loads are
# register-to-register paths with a whole cycle. The data word's registers
# and its valid copies stay with their groups along the edge.
set ready_pin [lindex [[$block findBTerm wb_ready] getBPins] 0]
set ready_y [expr {([[$ready_pin getBBox] yMin] + [[$ready_pin getBBox] yMax]) / 2}]
set ready_half [htc_dbu [expr {$::env(HTC_READY_BOX_UM) / 2.0}]]
set ready_x1 [htc_on_site [expr {[$core xMax] - [htc_dbu $::env(HTC_READY_BOX_EDGE_UM)]}]]
set ready_x0 [htc_on_site [expr {$ready_x1 - 2 * $ready_half}]]
set ready_prefixes {}
foreach cell {0 1} {
  foreach name {read_select read_lap u_read_select/} {
    lappend ready_prefixes "u_output_fifo.g_cell\\\[$cell\\\].$name"
  }
}
lappend ready_prefixes {u_output_fifo.valid$} {u_output_fifo.next_cell$} u_output_fifo.u_stage_select/
htc_region ready [list [list $ready_x0 [expr {$ready_y - $ready_half}] $ready_x1 [expr {$ready_y + $ready_half}]]] \
  $ready_prefixes
