set_thread_count $::env(NUM_CORES)
set start_time [clock seconds]

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(RECOVER_INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(RECOVER_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
source [file join [file dirname [info script]] extract_corners.tcl]

set setup_margin $::env(RECOVER_SETUP_MARGIN)
set hold_margin $::env(RECOVER_HOLD_MARGIN)
set hold_guard $::env(RECOVER_HOLD_GUARD)
set scan_setup_guard $::env(RECOVER_SCAN_SETUP_GUARD)
# one picosecond, below which a change of slack is noise of the timer
set tolerance 0.001

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# endpoints under a slack limit, with the slack and the pins of their worst path
proc endpoint_slacks {path_delay limit} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $path_delay -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $endpoint] || $slack < [lindex [dict get $slacks $endpoint] 0]} {
      dict set slacks $endpoint [list $slack [lmap point [get_property $path points] {get_property $point pin}]]
    }
  }
  return $slacks
}

# pins over their slew or load limit, with the timer's limits at both corners
proc electrical_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      dict set pins [lindex $line 0] 1
    }
  }
  return $pins
}

set setup_before [endpoint_slacks max $setup_margin]
set hold_before [endpoint_slacks min [expr {$hold_margin + $hold_guard}]]
set electrical_before [electrical_violators]
utl::info FLW 140 "[dict size $electrical_before] pins over their slew or load limit before the recovery"

# scan slack lists of the base layout
set scan_slacks [dict create]
set scan_clock_cells [dict create]
foreach {mode file} $::env(RECOVER_SCAN_SLACKS) {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line name setup hold clock
    dict set scan_slacks $mode $name [list $setup $hold]
    if {$clock} {
      dict set scan_clock_cells $name 1
    }
  }
  close $channel
}

proc output_pins {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

proc input_drivers {cell} {
  set drivers {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_cells -of_objects $driver]
    }
  }
  return $drivers
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Registers, clock gates and every other cell with a pin on a clock stay, so that no clock arrives at another time.
# Drivers of macro pins stay too, since the SRAM pins' slew limit (0.595 ns at the slow corner) is the tightest of
# the design.
proc kept_reason {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
    return other
  }
  if {[matches [$master getName] $::env(RECOVER_KEEP_MASTERS)] || [matches [$inst getName] $::env(RECOVER_KEEP_CELLS)]} {
    return listed
  }
  set cell [sta::db_inst_to_sta $inst]
  set name [get_full_name $cell]
  if {[dict exists $::scan_clock_cells $name] || [get_property $cell is_clock_gate]} {
    return clock
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      return clock
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return macro
      }
    }
  }

  # spare setup in the scan modes, and spare hold at the fast corner ahead of the cell in every mode
  foreach mode [dict keys $::scan_slacks] {
    set slacks [dict get $::scan_slacks $mode]
    if {![dict exists $slacks $name] || [lindex [dict get $slacks $name] 0] < $::setup_margin + $::scan_setup_guard} {
      return scan_setup
    }
  }
  foreach driver [input_drivers $cell] {
    set driver_name [get_full_name $driver]
    foreach pin [output_pins $driver] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $::hold_margin + $::hold_guard} {
        return hold
      }
    }
    foreach mode [dict keys $::scan_slacks] {
      set slacks [dict get $::scan_slacks $mode]
      if {[dict exists $slacks $driver_name] && [lindex [dict get $slacks $driver_name] 1] < $::hold_margin + $::hold_guard} {
        return hold
      }
    }
  }
  return ""
}

# The kept cells are marked dont_touch for the repair alone. Cells that the base marked stay marked.
set held {}
set reasons [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict incr reasons dont_touch
    continue
  }
  set reason [kept_reason $inst]
  if {$reason ne ""} {
    dict incr reasons $reason
    $inst setDoNotTouch 1
    lappend held [$inst getName]
  }
}
dict for {reason count} $reasons {
  utl::info FLW 141 [format "kept, %-10s %6d" $reason $count]
}

remove_fillers
source [file join [file dirname [info script]] fastroute.tcl]
# The base's guides give the incremental route the global routes of every net. Without them the detailed route of
# the resized nets ended with 1,749 shorts and spacing faults over the macros on Metal5 and TopMetal1.
read_guides $::env(RECOVER_GUIDES)
global_route -start_incremental

# placed cells before the recovery
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# The timer's recovery keeps each pin's slew and load limit of both corners, macro pins included, and the setup
# margin at the slow corner. It sees the func constraints alone, so the kept cells above bound it in the scan modes.
repair_timing -recover_power 100 -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal

# the recovery may only resize cells
set resized [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    utl::error FLW 142 "the recovery added $name"
  }
  set master [lindex [dict get $cells_before $name] 0]
  if {[[$inst getMaster] getName] ne $master} {
    dict set resized $name $master
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  utl::error FLW 143 "the recovery removed cells"
}
utl::info FLW 144 "[dict size $resized] cells resized by the recovery"

proc db_name {cell} {
  [sta::sta_to_db_inst $cell] getName
}

# A swap keeps the origin of the master's own frame, which for a rotated cell is not its lower left corner, so
# every resized cell is put back at the lower left corner and orientation that it had.
proc restore_place {inst} {
  lassign [dict get $::cells_before [$inst getName]] master location orient
  $inst setOrient $orient
  $inst setLocation {*}$location
}

proc size_back {names} {
  foreach name $names {
    set inst [$::block findInst $name]
    $inst swapMaster [$::db findMaster [dict get $::resized $name]]
    restore_place $inst
    dict unset ::resized $name
  }
}

# A cell that the recovery made wider recovers nothing and cannot be legalized among locked neighbours, so it goes
# back to its size.
set grown {}
dict for {name master} $resized {
  if {[[[$block findInst $name] getMaster] getWidth] > [[$db findMaster $master] getWidth]} {
    lappend grown $name
  }
}
size_back $grown
utl::info FLW 148 "[llength $grown] cells that the recovery made wider sized back"
dict for {name master} $resized {
  restore_place [$block findInst $name]
}

# The recovery legalizes as it resizes and may shift a neighbour that it did not resize, which can then overlap a
# resized cell put back above. With RECOVER_RESTORE_MOVED such cells go back to their places too.
set moved 0
foreach inst [$block getInsts] {
  lassign [dict get $cells_before [$inst getName]] master location orient
  if {![dict exists $resized [$inst getName]] && ([$inst getLocation] ne $location || [$inst getOrient] ne $orient)} {
    if {$::env(RECOVER_RESTORE_MOVED)} {
      restore_place $inst
    }
    incr moved
  }
}
utl::info FLW 155 "$moved cells that the recovery moved without resizing, [expr {$::env(RECOVER_RESTORE_MOVED) ? "put back" : "left"}]"

# Resized cells on paths that lost slack, and for hold also the resized loads on those paths' nets, whose smaller
# input speeds up the path's own driver. Endpoints that lost slack with no resized cell on their path are counted.
proc blamed_cells {slacks before margin with_loads} {
  set blamed [dict create]
  set unexplained 0
  dict for {endpoint entry} $slacks {
    lassign $entry slack pins
    set floor $margin
    if {[dict exists $before $endpoint]} {
      set floor [expr {min($margin, [lindex [dict get $before $endpoint] 0]) - $::tolerance}]
    }
    if {$slack >= $floor} {
      continue
    }
    set found 0
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set name [db_name [get_cells -of_objects $pin]]
      if {[dict exists $::resized $name]} {
        dict set blamed $name 1
        set found 1
      }
      if {$with_loads} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set name [db_name [get_cells -of_objects $load]]
            if {[dict exists $::resized $name]} {
              dict set blamed $name 1
              set found 1
            }
          }
        }
      }
    }
    if {!$found} {
      incr unexplained
      utl::warn FLW 145 [format "%s lost slack (%.3f ns) with no resized cell on its path" $endpoint $slack]
    }
  }
  return [list $blamed $unexplained]
}

# Resized drivers of pins that are newly over their limit, and resized cells that drive those drivers' inputs.
proc electrical_blame {} {
  set blamed [dict create]
  set count 0
  dict for {pin_name unused} [electrical_violators] {
    if {[dict exists $::electrical_before $pin_name]} {
      continue
    }
    incr count
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      foreach suspect [concat [list $cell] [input_drivers $cell]] {
        set name [db_name $suspect]
        if {[dict exists $::resized $name]} {
          dict set blamed $name 1
        }
      }
    }
  }
  return [list $blamed $count]
}

# size back until no endpoint and no pin is blamed on a resized cell
proc size_back_rounds {label} {
  for {set round 1} {$round <= 20} {incr round} {
    lassign [blamed_cells [endpoint_slacks max $::setup_margin] $::setup_before $::setup_margin 0] setup setup_unexplained
    lassign [blamed_cells [endpoint_slacks min $::hold_margin] $::hold_before $::hold_margin 1] hold hold_unexplained
    lassign [electrical_blame] electrical electrical_count
    set blamed [dict merge $setup $hold $electrical]
    utl::info FLW 146 [format "%s, round %d: %d setup, %d hold, %d electrical cells blamed; %d endpoints and %d pins unexplained" \
      $label $round [dict size $setup] [dict size $hold] [dict size $electrical] [expr {$setup_unexplained + $hold_unexplained}] $electrical_count]
    if {[dict size $blamed] == 0} {
      return
    }
    size_back [dict keys $blamed]
  }
}
size_back_rounds "before routing"

# Resized cells alone may move. The others are locked around the legalization and get their own status back. Only
# nets whose pins changed or moved lose their wires and are routed again.
proc wire_lengths {} {
  set lengths [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set lengths [$net getName] [$wire getLength]
    }
  }
  return $lengths
}

proc route_violations {} {
  set count 0
  set channel [open $::env(RECOVER_REPORTS)/recover_route_drc.rpt]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# A cell that is only ever made narrower keeps a legal place at its origin, so every cell stays where it is, and
# one sized back fits the place it left.
proc place_and_route {} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name]} {
      $inst setPlacementStatus [lindex [dict get $::cells_before $name] 3]
    }
  }
  check_placement -verbose

  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $::cells_routed $name] || [lrange [dict get $::cells_routed $name] 0 2] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
    dict set ::cells_routed $name [concat $now [$inst getPlacementStatus]]
  }
  set lengths [wire_lengths]
  utl::info FLW 134 "[dict size $touched] nets with resized cells"

  # The session removes the wires of the nets whose pins changed and keeps their global routes where it can. Wires
  # destroyed here ahead of it had their nets routed globally anew with 523 untouched neighbours, and one of these
  # took a macro data pin's hold from +0.272 to +0.054 ns.
  global_route -end_incremental

  # a further call goes on from the wires of the last one
  for {set call 1} {$call <= 4} {incr call} {
    detailed_route -output_drc $::env(RECOVER_REPORTS)/recover_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set violations [route_violations]
    utl::info FLW 148 "detailed route, call $call: $violations violations"
    if {$violations == 0} {
      break
    }
  }
  if {$violations > 0} {
    utl::error FLW 149 "the detailed route left $violations violations"
  }

  # wires of the other nets should not have moved
  set moved 0
  dict for {name length} [wire_lengths] {
    if {![dict exists $touched $name] && (![dict exists $lengths $name] || [dict get $lengths $name] != $length)} {
      incr moved
    }
  }
  utl::info FLW 147 "$moved nets that kept their pins were routed anew"

  source [file join [file dirname [info script]] extract_corners.tcl]
}

proc write_resized {} {
  set report [open $::env(RECOVER_REPORTS)/recover_cells.txt w]
  set kinds [dict create]
  dict for {name master} $::resized {
    set now [[[$::block findInst $name] getMaster] getName]
    puts $report "$name $master $now"
    dict incr kinds "$master $now"
  }
  close $report
  foreach kind [lsort [dict keys $kinds]] {
    utl::info FLW 132 [format "%-20s -> %-20s %6d" {*}$kind [dict get $kinds $kind]]
  }
  utl::info FLW 133 "[dict size $::resized] cells resized"
}

# Routed wires of the resized nets can run longer than the estimate, so the routed layout is checked once more and
# the cells that it blames go back to their size, with another incremental route.
set cells_routed $cells_before
write_resized
place_and_route
for {set round 1} {1} {incr round} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  set count [dict size $resized]
  global_route -start_incremental
  size_back_rounds "routed round $round"
  if {[dict size $resized] == $count} {
    break
  }
  if {$round > $::env(RECOVER_ROUTE_ROUNDS)} {
    utl::error FLW 137 "cells still sized back after $::env(RECOVER_ROUTE_ROUNDS) routed rounds"
  }
  write_resized
  place_and_route
}
global_route -end_incremental

foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}

check_antennas -report_file $::env(RECOVER_REPORTS)/recover_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RECOVER_OUTPUT_DB)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::info FLW 135 "power recovery took [expr {[clock seconds] - $start_time}] s"
