# puts ten small buffers in front of one core register's clock pin, in a copy of the design
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]

set register ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match gen_bank_port* [$inst getName]]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
lassign [$register getLocation] x y
for {set i 0} {$i < 10} {incr i} {
  set buffer [odb::dbInst_create $block $master late_clock_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block late_clock_$i]
  [$buffer findITerm A] connect [$clock_pin getNet]
  $clock_pin disconnect
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
}
foreach supply {VDD VSS} {
  foreach inst [$block getInsts] {
    if {[string match late_clock_* [$inst getName]]} {
      [$inst findITerm $supply] connect [$block findNet $supply]
    }
  }
}

set channel [open $::env(REGISTER_FILE) w]
puts $channel "[string map {\\ {}} [$register getName]]/CLK"
close $channel
write_db $::env(BROKEN_DB)
