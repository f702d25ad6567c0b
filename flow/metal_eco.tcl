# Release 1.2 as a change of the metal layers alone: STATUS bit 12 (DRAIN_DROPPED) from spare cells, and the ID's
# revision bits moved to their other tie cell. No cell is added, removed, moved or resized. Only the nets whose
# pins change lose their wires, and the router routes them again within ECO_ROUTING_LAYERS.
set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(ECO_BASE_DB)
read_sdc $::env(ECO_BASE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {double($value) / $::units}]]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 90 "the base has no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 91 "net [$net getName] has no driving cell"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each net that the patch joins is checked against the function that the synthesized 1.1 netlist gives it, so
# that a base other than 1.1's stops here rather than in the equivalence check.
proc expect_driver {name master inputs} {
  set net [find_net $name]
  set driver [driver_of $net]
  set inst [$driver getInst]
  set found [list [[$inst getMaster] getName]]
  foreach pin [lsort [dict keys $inputs]] {
    set iterm [$inst findITerm $pin]
    lappend found $pin [expr {[$iterm getNet] eq "NULL" ? "-" : [string map {\\ {}} [[$iterm getNet] getName]]}]
  }
  set wanted [list $master]
  foreach pin [lsort [dict keys $inputs]] {
    lappend wanted $pin [dict get $inputs $pin]
  }
  if {$found ne $wanted} {
    utl::error FLW 92 "net $name: driver [$inst getName] is $found, expected $wanted"
  }
  return $net
}

# nets of the base that the new logic joins
set access_write [find_net u_config_regs.access_write]
set hit_id_copy [expect_driver net4357 sg13g2_buf_1 {A u_config_regs.hit_id}]
set hit_status_n [expect_driver _01151_ sg13g2_inv_1 {A u_config_regs.hit_status}]
set decode_state_n [expect_driver _01262_ sg13g2_nand2_1 {A _01260_ B net7964}]
set decode_state [expect_driver _01299_ sg13g2_inv_1 {A _01262_}]
set access_write_n [expect_driver _01153_ sg13g2_inv_1 {A u_config_regs.access_write}]

# DECODE and a write: the clear condition's state term
set decode_write [expect_driver _01263_ sg13g2_nor2_1 {A _01262_ B _01153_}]
expect_driver _01264_ sg13g2_inv_1 {A _01263_}
set clear_decode [expect_driver net8379 sg13g2_inv_1 {A _01264_}]
# hit_status and not hit_id
set status_select [expect_driver _02773_ sg13g2_nor2_1 {A net4357 B _01151_}]
# neither hit_counter nor hit_mbist_fail, whose writes are refused
set clear_allowed [expect_driver _01149_ sg13g2_nor2_1 {A u_config_regs.hit_counter B u_config_regs.hit_mbist_fail}]
set clear_data [find_net {u_config_regs.access_data[12]}]
set drop [find_net u_drain_unit.subchannel_dropped]
# not (DECODE and a read)
set read_decode_n [expect_driver _02630_ sg13g2_nand2_1 {A _01299_ B _01153_}]

# In the base the clear of LEVEL_SATURATED (bit 10) is the product of these three terms and access_data[10]. The
# clear of bit 12 repeats it with access_data[12].
set sticky_clear [[driver_of [find_net {_25906_}]] getInst]
foreach {pin net} [list A net8379 B _02773_ C _01149_] {
  if {[[[$sticky_clear findITerm $pin] getNet] getName] ne $net} {
    utl::error FLW 93 "the clear of LEVEL_SATURATED no longer takes $net on $pin"
  }
}

# read_data[12] loads the inverse of its next value from A2 of this gate in DECODE
set read_value_n [expect_driver _03590_ sg13g2_a21oi_1 {A1 {u_mbist_ctrl.fail_map[12]} A2 _02992_ B1 _03589_}]
set read_mux [$block findInst _29748_]
set read_mux_pin [$read_mux findITerm A2]
if {[[$read_mux_pin getNet] getName] ne "_03590_"} {
  utl::error FLW 94 "read_data\[12\] no longer takes _03590_ on _29748_/A2"
}

# spare cells: free while their inputs are on the spare tie nets and their outputs are open
set taken {}
proc is_free {inst} {
  if {![string match spare_* [$inst getName]] || [$inst getName] in $::taken} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && [$mterm getSigType] eq "SIGNAL" && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

# the nearest free spare of a kind to a point, among those that the filter admits
proc take_spare {kind point {filter ""}} {
  lassign $point x y
  set best ""
  set best_distance inf
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $kind || ![is_free $inst]} {
      continue
    }
    if {$filter ne "" && ![{*}$filter $inst]} {
      continue
    }
    lassign [location $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 95 "no free spare $kind"
  }
  lappend ::taken [$best getName]
  return $best
}

proc centroid {items} {
  set xs 0
  set ys 0
  foreach item $items {
    if {[string match *dbNet* $item]} {
      set item [[driver_of $item] getInst]
    }
    lassign [location $item] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $items]}] [expr {$ys / [llength $items]}]]
}

# clock root of a register: the first cell up its clock net that is not a clock buffer
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [[driver_of $net] getInst]
    if {![string match clkbuf_* [$driver getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# patch report
set report [open $::env(ECO_REPORTS)/patch.txt w]
puts $report "# metal-only patch of release 1.2, written by flow/metal_eco.tcl"
puts $report "# spare cell, kind, x_um, y_um, role, then its pins"

# joins a spare's pins: inputs move off the spare tie net onto the given nets, outputs drive new nets
# Spare cells and their tie nets are dont_touch, and stay so once joined.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      lappend held $other [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
}

proc join_spare {inst role pins} {
  set spare_ties {}
  foreach {pin net} $pins {
    reconnect [$inst findITerm $pin] $net
    lappend spare_ties $pin [$net getName]
  }
  lassign [location $inst] x y
  puts $::report [format "%-22s %-16s %9s %9s %-16s %s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $role $spare_ties]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# pins and nets before the patch
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# DRAIN_DROPPED register: a spare flop on the clock of the STATUS registers, next to the logic that it joins
set status_register [$block findInst {u_config_regs.sticky\[2\]$_DFFE_PP0P_}]
if {$status_register eq "NULL"} {
  utl::error FLW 96 "the base has no FRAME_DROPPED register"
}
set status_clock [clock_root $status_register]
proc on_status_clock {inst} {
  expr {[clock_root $inst] eq $::status_clock}
}
set register_point [centroid [list $status_register $drop $clear_data [$block findInst {u_config_regs.read_data\[12\]$_DFFE_PP0P_}]]]
set register [take_spare sg13g2_dfrbp_1 $register_point on_status_clock]

# the core reset at the STATUS registers: the branch nearest the spare flop with room for one more load
set reset_net ""
set reset_distance inf
lassign [location $register] rx ry
foreach inst [$block getInsts] {
  if {![string match {u_config_regs.sticky*} [$inst getName]] && ![string match {u_config_regs.hit_*} [$inst getName]] \
      && ![string match {u_config_regs.read_data*} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm RESET_B] getNet]
  if {[llength [$net getITerms]] > 8} {
    continue
  }
  lassign [location [[driver_of $net] getInst]] dx dy
  set distance [expr {abs($dx - $rx) + abs($dy - $ry)}]
  if {$distance < $reset_distance} {
    set reset_net $net
    set reset_distance $distance
  }
}
if {$reset_net eq ""} {
  utl::error FLW 97 "no branch of the core reset at the STATUS registers has room for a load"
}

set drain_dropped [new_net u_config_regs.drain_dropped]
set next_state [new_net eco_drain_dropped_next]
set next_state_n [new_net eco_drain_dropped_next_n]
set clear [new_net eco_drain_dropped_clear]
set keep [new_net eco_drain_dropped_keep]
set clear_a_n [new_net eco_drain_dropped_clear_a_n]
set clear_b_n [new_net eco_drain_dropped_clear_b_n]
set read_n [new_net eco_drain_dropped_read_n]
set read_value [new_net eco_read_data_12_value]
set read_value_n_new [new_net eco_read_data_12_value_n]

join_spare $register register [list D $next_state RESET_B $reset_net Q $drain_dropped]
set note [open $::env(ECO_REPORTS)/scan_note.txt w]
puts $note "# on no chain: [$register getName] (u_config_regs.drain_dropped), a spare flip-flop that release 1.2 puts into service"
close $note
puts $report "# register clock [[[$register findITerm CLK] getNet] getName] from [clock_root $register], as the STATUS registers;\
 reset [$reset_net getName] from [[[driver_of $reset_net] getInst] getName]"

# next state: set by a drop, cleared by a STATUS write with bit 12 set, and a drop wins
set point [centroid [list $register $clear_decode $status_select]]
join_spare [take_spare sg13g2_nand2_1 $point] clear_a [list A $clear_decode B $status_select Y $clear_a_n]
set point [centroid [list $register $clear_allowed $clear_data]]
join_spare [take_spare sg13g2_nand2_1 $point] clear_b [list A $clear_allowed B $clear_data Y $clear_b_n]
join_spare [take_spare sg13g2_nor2_1 [location $register]] clear [list A $clear_a_n B $clear_b_n Y $clear]
join_spare [take_spare sg13g2_inv_1 [location $register]] keep [list A $clear Y $keep]
set point [centroid [list $register $drop]]
join_spare [take_spare sg13g2_a21oi_1 $point] next_n [list A1 $drain_dropped A2 $keep B1 $drop Y $next_state_n]
join_spare [take_spare sg13g2_inv_1 [location $register]] next [list A $next_state_n Y $next_state]

# read path: bit 12 of STATUS in DECODE, joined into the value that read_data[12] loads
set point [centroid [list $read_mux $read_decode_n $read_value_n]]
set read_gate [take_spare sg13g2_o21ai_1 $point]
set point [centroid [list $read_gate $status_select $register]]
join_spare [take_spare sg13g2_nand2_1 $point] read_n [list A $status_select B $drain_dropped Y $read_n]
join_spare $read_gate read_value [list A1 $read_decode_n A2 $read_n B1 $read_value_n Y $read_value]
reconnect $read_mux_pin $read_value_n_new
join_spare [take_spare sg13g2_inv_1 [location $read_mux]] read_value_n [list A $read_value Y $read_value_n_new]

# revision bits: each load moves to the tie cell that gives the new value
set revision $::env(ECO_REVISION)
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst "u_config_regs.gen_revision\\\[$bit\\\].u_revision_bit.u_high"]
  set low [$block findInst "u_config_regs.gen_revision\\\[$bit\\\].u_revision_bit.u_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 98 "revision bit $bit lacks a tie cell"
  }
  set high_net [[$high findITerm L_HI] getNet]
  set low_net [[$low findITerm L_LO] getNet]
  if {[expr {($revision >> $bit) & 1}]} {
    set from $low_net
    set to $high_net
  } else {
    set from $high_net
    set to $low_net
  }
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      reconnect $iterm $to
      puts $report [format "revision bit %d: %s moved from %s to %s" $bit $load [$from getName] [$to getName]]
    }
  }
}

# nets whose pins changed lose their wires
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    lappend touched $net
  }
}
puts $report "# nets cut or joined, with their pins after the patch"
foreach net $touched {
  set before [expr {[dict exists $pins_before [$net getName]] ? [llength [dict get $pins_before [$net getName]]] : 0}]
  puts $report [format "net %-36s pins %2d -> %2d" [$net getName] $before [llength [$net getITerms]]]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $report
utl::info FLW 99 "[llength $::taken] spare cells joined, [llength $touched] nets to route again"

global_route -end_incremental

# Every other net is held while the router works, so that only the touched nets get new wires.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $touched $net] < 0 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -bottom_routing_layer [lindex [split $::env(ECO_ROUTING_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_ROUTING_LAYERS) -] 1] -verbose 1
foreach net $held {
  $net setDoNotTouch 0
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
check_placement
global_connect

write_db $::env(ECO_OUTPUT_DB)
write_sdc -no_timestamp $::env(ECO_OUTPUT_SDC)

# timing on the new wires
source [file join [file dirname [info script]] extract_corners.tcl]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach net [list $drain_dropped $next_state $read_value_n_new] {
  report_checks -through [get_nets [$net getName]] -path_delay max -corner slow -format full_clock_expanded -digits 3
  report_checks -through [get_nets [$net getName]] -path_delay min -corner fast -format full_clock_expanded -digits 3
}
