# adds delay cells named as hold repair names its buffers, to a fifth of the cell area, in a copy of the design
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock] && ![$cell isFiller]} {
    set cell_area [expr {$cell_area + [$cell getWidth] * double([$cell getHeight])}]
  }
}
set count [expr {int(0.2 * $cell_area / ([$master getWidth] * double([$master getHeight])))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master hold[expr {900000 + $i}]
}
puts "added $count delay cells"
write_db $::env(BROKEN_DB)
