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
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] layer_rc.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORTS)/eco_patch.txt w]

# lookups

proc find_instance {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 120 "the layout has no cell $name"
}

proc find_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 121 "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {value} {
  format %.1f [expr {double($value) / $::units}]
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# The patch joins dont_touch nets (clock, scan enable), which stay so.
proc join_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $net setDoNotTouch $held
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# state before the patch
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# patch lines
set revisions {}
set removed {}
set registers {}
set cells {}
set joins {}
set outputs {}
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    revision { lappend revisions [lrange $words 1 end] }
    remove { lappend removed [lindex $words 1] }
    register { lappend registers [lrange $words 1 end] }
    cell { lappend cells [lrange $words 1 end] }
    join { lappend joins [lrange $words 1 end] }
    output { lappend outputs [lrange $words 1 end] }
    default { utl::error FLW 122 "unknown patch line: $line" }
  }
}
close $channel
if {[llength $removed] > 0} {
  utl::error FLW 123 "the patch removes registers [lrange $removed 0 9], which this script leaves to a new layout"
}
puts $report "# functional patch on the routed database of the base, written by flow/eco_layout.tcl"
puts $report "# patch: [llength $registers] registers added, [llength $cells] cells added, [llength $joins] register inputs joined,\
  [llength $outputs] outputs joined, [llength $revisions] revision bits"

# An empty patch leaves fill and wires as they are, so that its database stays that of the base.
set empty [expr {[llength $registers] + [llength $cells] + [llength $joins] + [llength $outputs] + [llength $revisions] == 0}]
if {!$empty} {
  remove_fillers
  global_route -start_incremental
}

# nets of the patch

set new_nets [dict create]
set new_cells {}
proc new_net {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  set net_name [string map {[ \\[ ] \\]} $name]
  if {[$::block findNet $net_name] ne "NULL"} {
    set net_name eco_$net_name
  }
  set net [odb::dbNet_create $::block $net_name]
  $net setSigType SIGNAL
  dict set ::new_nets $name $net
  return $net
}

set tie_count 0
proc patch_net {reference} {
  lassign [split $reference :] kind name
  switch $kind {
    new {
      return [new_net $name]
    }
    pin {
      set slash [string last / $name]
      set iterm [find_pin [find_instance [string range $name 0 [expr {$slash - 1}]]] [string range $name [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 124 "no port $name"
      }
      set net [$bterm getNet]
      set loads [input_loads $net]
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
    tie {
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_[incr ::tie_count]]
      lappend ::new_cells $inst
      set net [odb::dbNet_create $::block eco_tie_[set ::tie_count]_net]
      [$inst findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
      return $net
    }
  }
  utl::error FLW 125 "unknown net reference $reference"
}

# revision bits: each load moves to the tie cell that gives the new value
foreach revision $revisions {
  lassign $revision bit value prefix
  set to [[find_instance $prefix.u_$value] getITerms]
  set from [[find_instance $prefix.u_[expr {$value eq "high" ? "low" : "high"}]] getITerms]
  set to_net ""
  set from_net ""
  foreach iterm $to {
    if {[$iterm isOutputSignal]} {
      set to_net [$iterm getNet]
    }
  }
  foreach iterm $from {
    if {[$iterm isOutputSignal]} {
      set from_net [$iterm getNet]
    }
  }
  foreach iterm [input_loads $from_net] {
    join_pin $iterm $to_net
    puts $report "revision bit $bit: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to $prefix.u_$value"
  }
}

# logic cells of the new cones
foreach cell $cells {
  set pins [lassign $cell name master_name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 126 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_$name]
  lappend new_cells $inst
  foreach pin $pins {
    set equals [string first = $pin]
    [find_pin $inst [string range $pin 0 [expr {$equals - 1}]]] connect [patch_net [string range $pin [expr {$equals + 1}] end]]
  }
}

# new registers: scan flops, whose clock, reset and scan enable join later, once they have a place
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set new_registers {}
foreach register $registers {
  set pins [lassign $register name master_name]
  if {![dict exists $scan_twins $master_name]} {
    utl::error FLW 127 "no scan twin of $master_name for $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] [string map {[ \\[ ] \\]} $name]]
  lappend new_cells $inst
  set joins_later {}
  foreach pin $pins {
    set equals [string first = $pin]
    set pin_name [string range $pin 0 [expr {$equals - 1}]]
    set reference [string range $pin [expr {$equals + 1}] end]
    if {[string match like:* $reference]} {
      set sibling_pin [string range $reference 5 end]
      set slash [string last / $sibling_pin]
      set sibling [find_instance [string range $sibling_pin 0 [expr {$slash - 1}]]]
      dict set joins_later $pin_name $sibling
    } else {
      [find_pin $inst $pin_name] connect [patch_net $reference]
    }
  }
  dict set joins_later SCE [dict get $joins_later CLK]
  lappend new_registers [list $inst $joins_later]
}

# register inputs and outputs whose cones changed; the nets that they leave are swept below
set left_nets {}
foreach join $joins {
  lassign $join name pin reference
  set iterm [find_pin [find_instance $name] $pin]
  lappend left_nets [$iterm getNet]
  join_pin $iterm [patch_net $reference]
}
foreach output $outputs {
  lassign $output port reference
  set net [[$block findBTerm $port] getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set iterm [[$driver getInst] findITerm A]
    lappend left_nets [$iterm getNet]
    join_pin $iterm [patch_net $reference]
  } else {
    utl::error FLW 128 "output $port has no port buffer to join"
  }
}

# dead logic: cells whose outputs the patch left without loads, back to the registers
proc sweep {nets} {
  set removed 0
  set nets [lmap net $nets {$net getName}]
  while {[llength $nets] > 0} {
    set net [$::block findNet [lindex $nets end]]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [input_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master getType] ne "CORE" || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]
        || [string match sg13g2_tie* [$master getName]] || [string match sg13g2_dl* [$master getName]]} {
      continue
    }
    set others 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [llength [input_loads [$iterm getNet]]] > 0} {
        set others 1
      }
    }
    if {$others} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts $::report "swept [$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    incr removed
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    lappend nets {*}[lmap input $inputs {$input getName}]
  }
  return $removed
}

# first places: each new cell at the mean of the placed pins that it joins, repeated so that cells joined only to
# new cells follow their neighbours
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[lsearch -exact $::new_cells $inst] >= 0} {
    return [expr {[info exists ::point($inst)] ? $::point($inst) : ""}]
  }
  if {[$inst isPlaced]} {
    return [center $inst]
  }
  return ""
}
foreach pass {1 2 3 4 5 6} {
  foreach inst $new_cells {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set other_point [pin_point $other]
        if {$other_point ne ""} {
          set xs [expr {$xs + [lindex $other_point 0]}]
          set ys [expr {$ys + [lindex $other_point 1]}]
          incr count
        }
      }
    }
    if {$count > 0} {
      set point($inst) [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![info exists point($inst)]} {
    utl::error FLW 129 "[$inst getName] joins no placed cell"
  }
  lassign $point($inst) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A new register joins the branch of its sibling's clock, reset and scan enable trees nearest to it that has room,
# so that its clock arrives with the leaves around it.
proc tree_nets {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $current
    foreach iterm [input_loads $current] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

# Where no leaf nearby has room, a new leaf buffer, of the kind that drives the nearest leaf, hangs on the net
# that drives the leaf buffers nearest to the register and has room. It is then a sibling of those leaves, so its
# registers are clocked with them: a leaf hung higher up the tree clocked them 0.6 ns early at the slow corner.
set branch_count 0
proc nearest_branch {start pin point limit} {
  set best ""
  set best_distance inf
  set parents {}
  foreach net [tree_nets $start] {
    set sinks 0
    foreach iterm [input_loads $net] {
      if {[[$iterm getMTerm] getName] eq $pin && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    set driver [driver_of $net]
    if {$sinks == 0 || $driver eq ""} {
      continue
    }
    set here [distance [center [$driver getInst]] $point]
    if {[llength [input_loads $net]] < $limit && $here < $best_distance} {
      set best $net
      set best_distance $here
    }
    if {[is_buffer [$driver getInst]]} {
      lappend parents [list $here $driver [[[$driver getInst] findITerm A] getNet]]
    }
  }
  if {$best ne "" && $best_distance <= $::env(ECO_BRANCH_DISTANCE) * $::units} {
    return $best
  }
  set parent ""
  foreach entry [lsort -real -index 0 $parents] {
    lassign $entry here leaf net
    if {[llength [input_loads $net]] < $limit} {
      set parent $net
      set nearest_leaf $leaf
      break
    }
  }
  if {$parent eq ""} {
    utl::error FLW 130 "no net that drives a leaf of the tree of [$start getName] has room for another load"
  }
  set master [[$nearest_leaf getInst] getMaster]
  set buffer [odb::dbInst_create $::block $master eco_branch_[incr ::branch_count]]
  set net [odb::dbNet_create $::block eco_branch_[set ::branch_count]_net]
  $net setSigType [$parent getSigType]
  join_pin [$buffer findITerm A] $parent
  [$buffer findITerm X] connect $net
  lappend ::new_cells $buffer
  set ::point($buffer) $point
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  puts $::report "[$buffer getName] [$master getName] on [$parent getName], beside [[$nearest_leaf getInst] getName], a new branch for $pin"
  return $net
}

foreach entry $new_registers {
  lassign $entry inst siblings
  foreach {pin sibling} $siblings {
    set start [[$sibling findITerm $pin] getNet]
    set limit [expr {$pin eq "CLK" ? $::env(CTS_CLUSTER_SIZE) : $::env(SCAN_ENABLE_FANOUT)}]
    set branch [nearest_branch $start $pin $point($inst) $limit]
    join_pin [find_pin $inst $pin] $branch
    puts $report "[$inst getName] $pin joins [$branch getName], driven by [[[driver_of $branch] getInst] getName]"
  }
}

# scan: each new register goes into the shortest chain of its sibling's group, after the register of that chain
# nearest to it
set chains [dict create]
set chain_group [dict create]
set channel [open $::env(ECO_SCAN_CHAINS)]
set description_head {}
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) group (\d+) } $line -> chain group]} {
    dict set chains $chain {}
    dict set chain_group $chain $group
  } elseif {[regexp {^  (\S+)$} $line -> register]} {
    dict lappend chains $chain $register
  } elseif {[string match "# order*" $line]} {
    lappend description_head $line
  }
}
close $channel

proc chain_of {name} {
  dict for {chain registers} $::chains {
    if {[lsearch -exact $registers $name] >= 0} {
      return $chain
    }
  }
  return ""
}

foreach entry $new_registers {
  lassign $entry inst siblings
  set group [dict get $chain_group [chain_of [[dict get $siblings CLK] getName]]]
  set shortest ""
  dict for {chain registers} $chains {
    if {[dict get $chain_group $chain] == $group && ($shortest eq "" || [llength $registers] < [llength [dict get $chains $shortest]])} {
      set shortest $chain
    }
  }
  set registers [dict get $chains $shortest]
  set best -1
  set best_distance inf
  for {set index 0} {$index < [llength $registers] - 1} {incr index} {
    set here [distance [center [find_instance [lindex $registers $index]]] $point($inst)]
    if {$here < $best_distance} {
      set best $index
      set best_distance $here
    }
  }
  set before [find_instance [lindex $registers $best]]
  set after [find_instance [lindex $registers [expr {$best + 1}]]]
  set after_data [find_pin $after SCD]
  lappend left_nets [$after_data getNet]
  join_pin [find_pin $inst SCD] [[find_pin $before Q] getNet]
  join_pin $after_data [[find_pin $inst Q] getNet]
  dict set chains $shortest [linsert $registers [expr {$best + 1}] [$inst getName]]
  puts $report "[$inst getName] stitched into chain $shortest between [$before getName] and [$after getName], [um $best_distance] um from the first"
}

set swept [sweep $left_nets]
puts $report "# $swept cells swept"

# scan description after the patch
set lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
set channel [open $::env(ECO_SCAN_CHAINS_OUT) w]
puts $channel "# design [$block getName]"
puts $channel "# chains [dict size $chains], groups [llength [lsort -unique [dict values $chain_group]]], chain c on group_clk(c / 4)"
set group_totals {}
foreach group [lsort -integer -unique [dict values $chain_group]] {
  set total 0
  dict for {chain registers} $chains {
    if {[dict get $chain_group $chain] == $group} {
      incr total [llength $registers]
    }
  }
  lappend group_totals $total
}
puts $channel "# lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], group totals $group_totals"
puts $channel "# order: scan_in first, scan_out last"
dict for {chain registers} $chains {
  puts $channel ""
  puts $channel "chain $chain group [dict get $chain_group $chain] scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] length [llength $registers]"
  foreach register $registers {
    puts $channel "  $register"
  }
}
close $channel

# Only new cells, and the buffers that repair adds, are placed: every cell of the base is locked meanwhile, through
# repair too, whose own legalization would otherwise shift neighbours by a site.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Slew, load, setup and hold of the new logic, on estimated wires. The cells of the base are held, and so are the
# nets whose pins the patch left as they were, so that repair only buffers the patch's nets and sizes its cells.
# Free, repair buffered 27 nets of the base on an empty patch, on estimates that the routed base does not share.
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![$net isDoNotTouch] && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_pin_swap -skip_cell_moves
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_pin_swap -skip_cell_moves
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "# [dict size $touched] nets routed again"
foreach name [lsort [dict keys $touched]] {
  puts $report "rerouted $name"
}

# Every other net is held while the router works, so that only the touched nets get new wires.
if {!$empty} {
  global_route -end_incremental
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  filler_placement $::env(FILL_CELLS)
}
check_placement
global_connect

# cells of the base that the patch left as they were, apart from fill
set counts [dict create added 0 removed 0 resized 0 moved 0]
set after [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $cells_before $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    dict incr counts resized
    puts $report "resized $name $master [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    dict incr counts moved
    puts $report "moved $name from $location $orient to [$inst getLocation] [$inst getOrient], status [$inst getPlacementStatus]"
  }
}
dict for {name state} $cells_before {
  if {![string match FILLER_* $name] && ![dict exists $after $name]} {
    dict incr counts removed
  }
}
puts $report "# cells apart from fill: [dict get $counts added] added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved"
utl::info FLW 131 "cells apart from fill: [dict get $counts added] added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved"
close $report

write_db $::env(ECO_OUTPUT_DB)
write_sdc -no_timestamp $::env(ECO_OUTPUT_SDC)

# timing on the new wires
source [file join [file dirname [info script]] extract_corners.tcl]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 3
