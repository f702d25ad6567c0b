# reconnects the scan input of one register to the net before its predecessor, in a copy of a netlist
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set chain $::env(BROKEN_CHAIN)
set position $::env(BROKEN_POSITION)

# registers of the chain, scan_in first
set registers {}
set in_chain 0
set channel [open $::env(SCAN_CHAINS) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set in_chain [expr {$number == $chain}]
  } elseif {$in_chain && [regexp {^\s+(\S+)} $line -> name]} {
    lappend registers $name
  }
}
close $channel
if {$position < 1 || $position >= [llength $registers]} {
  utl::error FLW 60 "chain $chain has [llength $registers] registers, no position $position"
}

set skipped [$block findInst [lindex $registers [expr {$position - 1}]]]
set register [$block findInst [lindex $registers $position]]
set source [[$skipped findITerm SCD] getNet]
set scan_data [$register findITerm SCD]
$scan_data disconnect
$scan_data connect $source
puts "chain $chain: [$register getName] now takes its scan data from [$source getName], past [$skipped getName]"
write_verilog $::env(BROKEN_NETLIST)
