# A macro's read data is late in the cycle, so each register that it loads stands at the macro's pin edge, across
# the halo from its pin. Global placement sets the rest of the logic first, and the detailed placer legalizes the
# registers in the row they are put in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set offset [expr {int($::env(MACRO_HALO) * $dbu) + $row_height}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {$register eq $macro || ![[$register getMaster] isSequential]} {
        continue
      }
      set height [[$register getMaster] getHeight]
      set y [expr {$pins_up ? [$box yMax] + $offset : [$box yMin] - $offset - $height}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      set x [expr {[$core xMin] + (($pin_x - [$core xMin]) / $site_width) * $site_width}]
      $register setLocation $x $y
      $register setPlacementStatus PLACED
      incr moved
    }
  }
}
utl::info FLW 14 "$moved macro read-data registers put at their pin edges"
