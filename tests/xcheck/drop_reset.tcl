# ties the reset of the register behind one output high, in a copy of a netlist
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set port $::env(BROKEN_OUTPUT)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 61 "net [$net getName] has no driver"
}

# register behind the output, past its buffers
set bterm [$block findBTerm $port]
if {$bterm eq "NULL"} {
  utl::error FLW 62 "no port $port"
}
set register [driver_of [$bterm getNet]]
while {[string match sg13g2_buf_* [[$register getMaster] getName]]} {
  set register [driver_of [[$register findITerm A] getNet]]
}
set reset [$register findITerm RESET_B]
if {$reset eq "NULL"} {
  utl::error FLW 63 "[$register getName] behind $port has no reset pin"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] broken_reset_tie]
set tie_net [odb::dbNet_create $block broken_reset_high]
[$tie findITerm L_HI] connect $tie_net
$reset disconnect
$reset connect $tie_net
puts "$port: reset of [$register getName] tied high"
write_verilog $::env(BROKEN_NETLIST)
