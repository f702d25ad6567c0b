# moves one element input to the east edge, in a copy of the placed design
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm elem_tdata\[0\]] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set bottom [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]
write_db $::env(BROKEN_DB)
