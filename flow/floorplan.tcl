source [file join [file dirname [info script]] floorplan_common.tcl]

set spine_center [expr {($west_x + $bank_width + $east_x) / 2}]
set weight_x [snap [expr {$spine_center - $weight_width / 2}] $core_lx $site_width down]

# Both weight macros stand in channel 1, pins facing across a gap that holds their read registers. Every wire
# between channel 1 and the engine enters the spine between the buffer 0 lower banks, so weight_mem1 keeps a band
# of channel 1 open above that mouth, in which the wires turn toward the middle of the spine.
set weight_0_y [snap [expr {$core_uy - $weight_height}] $core_ly $row_height down]
set weight_gap [to_dbu 40]
set weight_1_y [snap [expr {$weight_0_y - $weight_gap - $weight_height}] $core_ly $row_height down]
set turn_band [expr {$weight_1_y - $pair_1_lower - $bank_height}]
if {$turn_band < [to_dbu 80]} {
  utl::error FLW 7 "the band below weight_mem1 is [expr {$turn_band / double($dbu)}] um, channel 1 is too low"
}

set placements [bank_placements $banks $west_x $east_x $pair_1_upper $pair_1_lower $pair_2_upper $pair_2_lower $pair_3_upper $pair_3_lower]
lappend placements \
  [dict get $weights 0] $weight_x $weight_0_y R0 \
  [dict get $weights 1] $weight_x $weight_1_y MX

place_macros $placements
utl::info FLW 6 [format "channels %.1f %.1f %.1f um, spine %.1f um, band below weight_mem1 %.1f um" \
  [expr {($pair_1_upper - $pair_1_lower - $bank_height) / double($dbu)}] \
  [expr {($pair_2_upper - $pair_2_lower - $bank_height) / double($dbu)}] \
  [expr {($pair_3_upper - $pair_3_lower - $bank_height) / double($dbu)}] \
  [expr {($east_x - $west_x - $bank_width) / double($dbu)}] [expr {$turn_band / double($dbu)}]]

macro_halos $block $placements
