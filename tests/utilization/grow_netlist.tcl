# adds scan flip-flops worth a tenth of the core to a copy of the synthesized netlist
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_sdfrbp_1]

lassign $::env(CORE_AREA) lower_x lower_y upper_x upper_y
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {($upper_x - $lower_x) * double($upper_y - $lower_y) * $dbu * $dbu}]
set count [expr {int(0.1 * $core_area / ([$master getWidth] * double([$master getHeight])))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master extra_register_$i
}
puts "added $count flip-flops"
write_db $::env(BROKEN_DB)
