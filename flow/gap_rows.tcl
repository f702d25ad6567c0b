# The gap between the bank columns carries the wires between channels and to the south pins. Its rows go, and
# with them the rails and the via stacks down from TopMetal1, which would take a quarter of its tracks.
set block [ord::get_db_block]
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {buffer[0-2]_bank([0-3])} [$inst getName] -> bank]} {
    set box [$inst getBBox]
    if {$bank < 2} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
}

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $west_edge && [$box xMax] <= $east_edge} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 11 "$removed rows removed from the gap between the bank columns"
