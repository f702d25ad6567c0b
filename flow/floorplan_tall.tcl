source [file join [file dirname [info script]] floorplan_common.tcl]

# The weight macros stand at the west end of channel 2, pins facing across a gap that holds their read registers
# and takes the element stream from the west edge.
set channel_2_low [expr {$pair_2_lower + $bank_height}]
set channel_2_middle [expr {($channel_2_low + $pair_2_upper) / 2}]
set weight_gap [to_dbu 40]
set weight_x $core_lx
set weight_0_y [snap [expr {$channel_2_middle + $weight_gap / 2}] $core_ly $row_height up]
set weight_1_y [snap [expr {$channel_2_middle - $weight_gap / 2 - $weight_height}] $core_ly $row_height down]
set port_band [expr {min($pair_2_upper - $weight_0_y - $weight_height, $weight_1_y - $channel_2_low)}]
if {$port_band < [to_dbu 150]} {
  utl::error FLW 8 "the weight macros leave [expr {$port_band / double($dbu)}] um to the banks of channel 2, too little for their ports"
}

set placements [bank_placements $banks $west_x $east_x $pair_1_upper $pair_1_lower $pair_2_upper $pair_2_lower $pair_3_upper $pair_3_lower]
lappend placements \
  [dict get $weights 0] $weight_x $weight_0_y R0 \
  [dict get $weights 1] $weight_x $weight_1_y MX

place_macros $placements
utl::info FLW 9 [format "channels %.1f %.1f %.1f um, gap between the columns %.1f um, band between weights and banks %.1f um" \
  [expr {($pair_1_upper - $pair_1_lower - $bank_height) / double($dbu)}] \
  [expr {($pair_2_upper - $pair_2_lower - $bank_height) / double($dbu)}] \
  [expr {($pair_3_upper - $pair_3_lower - $bank_height) / double($dbu)}] \
  [expr {($east_x - $west_x - $bank_width) / double($dbu)}] [expr {$port_band / double($dbu)}]]

macro_halos $block $placements

