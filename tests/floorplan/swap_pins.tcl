# swaps the places of the first two pins of the east edge and moves the first south pin into the lowest west
# bank's span, in a copy of the placed design
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set east {}
foreach bterm [$block getBTerms] {
  if {[string match beam_* [$bterm getName]]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend east [list [$box yMin] $bterm]
  }
}
lassign [lsort -integer -index 0 $east] first second
set first_box [lindex [[lindex [[lindex $first 1] getBPins] 0] getBoxes] 0]
set second_box [lindex [[lindex [[lindex $second 1] getBPins] 0] getBoxes] 0]
set shift [expr {[$second_box yMin] - [$first_box yMin]}]
foreach {bterm offset} [list [lindex $first 1] $shift [lindex $second 1] [expr {-$shift}]] {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $offset}] $x1 [expr {$y1 + $offset}]
}

set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match elem_* $name] && ![string match beam_* $name] && [$bterm getSigType] ni {POWER GROUND}} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend south [list [$box xMin] $bterm]
  }
}
set bterm [lindex [lsort -integer -index 0 $south] 0 1]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
set offset [expr {-100 * [$block getDbUnitsPerMicron]}]
odb::dbBox_create $bpin $layer [expr {$x0 + $offset}] $y0 [expr {$x1 + $offset}] $y1
puts "moved [$bterm getName] 100 um west, swapped [[lindex $first 1] getName] and [[lindex $second 1] getName]"
write_db $::env(BROKEN_DB)
