# -----------------------------------------------------------------------------
# rows.tcl  Row cuts in the edge columns beside the slices
# -----------------------------------------------------------------------------
# The columns west and east of the slices carry the top's vertical routes
# between the slices and the band on M3, M5 and M7 only, about 300 tracks
# after the router's derating. Band logic that the placer spread into them
# (6,572 cells west and 4,575 east on the top of 595b575) took those tracks
# with its own nets, and the global route then sent 1,850 of its 2,849
# overflowing gcells across the slices' M6 keep-out. Beside each slice the
# rows now keep only a strip at the die edge, for the port buffers of the
# slices' data pins. The rows are cut before the end caps go in, since
# placement blockages over the end caps made global placement diverge.
source $::env(HTC_FLOW_LIB)

set block [ord::get_db_block]
set core [$block getCoreArea]
set strip [htc_dbu $::env(HTC_PORT_STRIP)]

# Closed boxes
set closed {}
foreach slice [htc_macros_of htc_slice] {
  set box [$slice getBBox]
  lappend closed [list [expr {[$core xMin] + $strip}] [$box yMin] [$box xMin] [$box yMax]]
  lappend closed [list [$box xMax] [$box yMin] [expr {[$core xMax] - $strip}] [$box yMax]]
}

# Cuts
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach keep_out $closed {
    lassign $keep_out x0 y0 x1 y1
    if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend spans [list $x0 $x1]
    }
  }
  if {![llength $spans]} {
    continue
  }
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set low [$box xMin]
  set high [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row

  # Pieces left between the closed spans, on the row's own site grid
  set from $low
  set piece 0
  foreach span [concat [lsort -integer -index 0 $spans] [list [list $high $high]]] {
    lassign $span x0 x1
    set sites [expr {(min($x0, $high) - $from) / $width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$piece $site $from $y $orient HORIZONTAL $sites $spacing
      incr piece
    }
    set from [expr {$low + (($x1 - $low + $width - 1) / $width) * $width}]
  }
  incr cut
}
puts "Rows cut in the edge columns beside the slices: $cut"
