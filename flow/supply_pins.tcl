# The grid makes a pin of every strap. The block keeps one pin at each end of the wide straps
# that reach the north and south edges, and no other supply pin.
set block [ord::get_db_block]
set die [$block getDieArea]
set least_width [expr {10 * [$block getDbUnitsPerMicron]}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  set taps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1" || [$wire getDX] < $least_width} {
        continue
      }
      if {[$wire yMin] > [$die yMin] || [$wire yMax] < [$die yMax]} {
        continue
      }
      foreach {low high} [list [$die yMin] [expr {[$die yMin] + [$wire getDX]}] [expr {[$die yMax] - [$wire getDX]}] [$die yMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] $low [$wire xMax] $high
        $bpin setPlacementStatus FIRM
        incr taps
      }
    }
  }
  utl::info FLW 30 "$net_name has $taps supply pins on TopMetal1"
}
