# puts a small buffer between a leaf of the scan enable tree and one clock gate's test enable, in a copy of the design
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]

set gate ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm SCE] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match scan_enable_buffer_0_* [[$iterm getInst] getName]]} {
      set gate $inst
    }
  }
  if {$gate ne ""} {
    break
  }
}
set test_enable [$gate findITerm SCE]
lassign [$gate getLocation] x y
set buffer [odb::dbInst_create $block $master extra_test_enable_buffer]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set net [odb::dbNet_create $block extra_test_enable]
# the tree's nets are dont_touch, which odb enforces on every connection
set leaf_net [$test_enable getNet]
$leaf_net setDoNotTouch 0
[$buffer findITerm A] connect $leaf_net
$test_enable disconnect
$leaf_net setDoNotTouch 1
[$buffer findITerm X] connect $net
$test_enable connect $net
foreach supply {VDD VSS} {
  [$buffer findITerm $supply] connect [$block findNet $supply]
}

set channel [open $::env(GATE_FILE) w]
puts $channel [$gate getName]
close $channel
write_db $::env(BROKEN_DB)
