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
set block [ord::get_db_block]
source [file join [file dirname [info script]] extract_corners.tcl]

set setup_margin $::env(RECOVER_SETUP_MARGIN)
set hold_margin $::env(RECOVER_HOLD_MARGIN)
set hold_guard $::env(RECOVER_HOLD_GUARD)
set slew_share [expr {1.0 - $::env(RECOVER_SLEW_MARGIN) / 100.0}]
set cap_share [expr {1.0 - $::env(RECOVER_CAP_MARGIN) / 100.0}]
# one picosecond, below which a change of slack is noise of the timer
set tolerance 0.001

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# pin limits from the slow libraries
set max_capacitance [dict create]
set max_transition [dict create]
foreach lib $::env(SLOW_LIB_FILES) {
  set channel [open $lib]
  set default_transition ""
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set default_transition $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      if {$default_transition ne ""} {
        dict set max_transition $cell/$pin $default_transition
      }
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set max_capacitance $cell/$pin $value
    } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set max_transition $cell/$pin $value
    }
  }
  close $channel
}

# one drive strength down within a family of equivalent cells
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set smaller [dict create]
proc smaller_master {name} {
  if {[dict exists $::smaller $name]} {
    return [dict get $::smaller $name]
  }
  set choice ""
  if {[regexp {^(.+)_([0-9]+)$} $name -> family drive]} {
    set cell [lindex [get_lib_cells */$name] 0]
    set width [[$::db findMaster $name] getWidth]
    set best_drive 0
    foreach candidate [get_lib_cells */${family}_*] {
      set candidate_name [get_name $candidate]
      if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $candidate_name -> candidate_drive]} {
        continue
      }
      set master [$::db findMaster $candidate_name]
      if {$candidate_drive >= $drive || $candidate_drive <= $best_drive || $master eq "NULL" || [dont_use $candidate_name]
          || [$master getWidth] > $width || ![sta::equiv_cells $cell $candidate]} {
        continue
      }
      set choice $candidate_name
      set best_drive $candidate_drive
    }
  }
  dict set ::smaller $name $choice
  return $choice
}

# Registers, clock gates and every other cell with a pin on a clock are kept, so that no clock arrives at another
# time. The scan modes' clocks come from their slack lists.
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

proc kept {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 1
  }
  foreach pattern $::env(RECOVER_KEEP_MASTERS) {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  set name [$inst getName]
  foreach pattern $::env(RECOVER_KEEP_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  set cell [sta::db_inst_to_sta $inst]
  if {[dict exists $::scan_clock_cells [get_full_name $cell]] || [get_property $cell is_clock_gate]} {
    return 1
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      return 1
    }
  }
  return 0
}

set candidates {}
set cells [dict create]
set kept_count 0
foreach inst [$block getInsts] {
  if {[kept $inst]} {
    incr kept_count
  } else {
    set cell [sta::db_inst_to_sta $inst]
    lappend candidates $cell
    dict set cells [get_full_name $cell] $cell
  }
}
utl::info FLW 130 "[llength $candidates] cells may be resized, $kept_count are kept"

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
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return $drivers
}

# Slew at the output and at every load, and the load on the output, against the limits less the flow's margins.
# A pin over the margin before the change may stay there, but gets no worse.
proc electrical_figures {cell} {
  set figures {}
  foreach pin [output_pins $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    lappend figures [list cap $pin [get_property $net capacitance]]
    foreach load [get_pins -of_objects $net] {
      lappend figures [list slew $load [get_property $load slew_max]]
    }
  }
  return $figures
}

proc electrical_misses {cell before} {
  set misses 0
  set master [get_property $cell ref_name]
  foreach figure [electrical_figures $cell] old $before {
    lassign $figure kind pin value
    set old_value [lindex $old 2]
    set port [get_name [get_property $pin liberty_port]]
    set pin_cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$kind eq "cap"} {
      set key $master/$port
      set limit [expr {[dict exists $::max_capacitance $key] ? $::cap_share * [dict get $::max_capacitance $key] : ""}]
    } else {
      set key $pin_cell/$port
      set limit [expr {[dict exists $::max_transition $key] ? $::slew_share * [dict get $::max_transition $key] : ""}]
    }
    if {$limit ne "" && $value > $limit && ($old_value eq "" || $value > $old_value)} {
      incr misses
    }
  }
  return $misses
}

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

set setup_before [endpoint_slacks max $setup_margin]
set hold_before [endpoint_slacks min $hold_margin]

# Cells resized on paths that lost slack, and for hold also the resized loads on those paths' nets, whose smaller
# input speeds up the path's own driver.
proc blamed_cells {slacks before margin resized with_loads} {
  set blamed [dict create]
  dict for {endpoint entry} $slacks {
    lassign $entry slack pins
    set floor $margin
    if {[dict exists $before $endpoint]} {
      set floor [expr {min($margin, [lindex [dict get $before $endpoint] 0]) - $::tolerance}]
    }
    if {$slack >= $floor} {
      continue
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $resized $name]} {
        dict set blamed $name 1
      }
      if {$with_loads} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set name [get_full_name [get_cells -of_objects $load]]
            if {[dict exists $resized $name]} {
              dict set blamed $name 1
            }
          }
        }
      }
    }
    dict set blamed "" 1
  }
  return $blamed
}

proc scan_allows {name band} {
  foreach mode [dict keys $::scan_slacks] {
    set slacks [dict get $::scan_slacks $mode]
    if {![dict exists $slacks $name] || [lindex [dict get $slacks $name] 0] < $::setup_margin + $band} {
      return 0
    }
  }
  return 1
}

proc scan_hold_allows {drivers} {
  foreach mode [dict keys $::scan_slacks] {
    set slacks [dict get $::scan_slacks $mode]
    foreach driver $drivers {
      if {[dict exists $slacks $driver] && [lindex [dict get $slacks $driver] 1] < $::hold_margin + $::hold_guard} {
        return 0
      }
    }
  }
  return 1
}

remove_fillers
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

# placed cells and net pins before the resizing
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Each pass takes the cells whose output keeps at least the margin and the band in every mode, sizes each one
# step down, and sizes back every cell that the timing then blames, until no endpoint is blamed.
set original [dict create]
foreach band $::env(RECOVER_SLACK_BANDS) {
  set round [dict create]
  set electrical_before [dict create]
  foreach cell $candidates {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set target [smaller_master $master]
    if {$target eq ""} {
      continue
    }
    set slack ""
    foreach pin [output_pins $cell] {
      set pin_slack [get_property $pin slack_max]
      if {$slack eq "" || $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack eq "" || $slack < $setup_margin + $band || ![scan_allows $name $band] || ![scan_hold_allows [input_drivers $cell]]} {
      continue
    }
    dict set electrical_before $name [electrical_figures $cell]
    dict set round $name $master
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
  }
  set tried [dict size $round]

  for {set attempt 1} {$attempt <= 20 && [dict size $round] > 0} {incr attempt} {
    set blamed [dict merge [blamed_cells [endpoint_slacks max $setup_margin] $setup_before $setup_margin $round 0] \
      [blamed_cells [endpoint_slacks min $hold_margin] $hold_before $hold_margin $round 1]]
    dict for {name master} $round {
      if {[electrical_misses [dict get $cells $name] [dict get $electrical_before $name]] > 0} {
        dict set blamed $name 1
      }
    }
    if {[dict size $blamed] == 0} {
      break
    }
    # an endpoint that lost slack with no resized cell on its path sends the whole pass back
    if {[dict size $blamed] == 1 && [dict exists $blamed ""]} {
      set blamed $round
    }
    dict for {name master} $round {
      if {[dict exists $blamed $name]} {
        replace_cell [dict get $cells $name] [lindex [get_lib_cells */$master] 0]
        dict unset round $name
      }
    }
  }
  if {[dict size $round] > 0 && [dict size $blamed] > 0} {
    dict for {name master} $round {
      replace_cell [dict get $cells $name] [lindex [get_lib_cells */$master] 0]
    }
    set round [dict create]
  }
  dict for {name master} $round {
    if {![dict exists $original $name]} {
      dict set original $name $master
    }
  }
  utl::info FLW 131 [format "band %.2f ns: %d cells tried, %d resized" $band $tried [dict size $round]]
}

# cells resized by kind, from the resized cells that stand at the end
proc write_resized {} {
  set report [open $::env(RECOVER_REPORTS)/recover_cells.txt w]
  set kinds [dict create]
  set ::resized [dict create]
  dict for {name master} $::original {
    set now [get_property [dict get $::cells $name] ref_name]
    if {$now eq $master} {
      continue
    }
    puts $report "$name $master $now"
    dict incr kinds "$master $now"
    dict set ::resized [[sta::sta_to_db_inst [dict get $::cells $name]] getName] 1
  }
  close $report
  foreach kind [lsort [dict keys $kinds]] {
    utl::info FLW 132 [format "%-20s -> %-20s %6d" {*}$kind [dict get $kinds $kind]]
  }
  utl::info FLW 133 "[dict size $::resized] cells resized"
}

# Resized cells alone may move. The others are locked around the legalization and get their own status back. The
# nets whose pins changed or moved lose their wires and are routed again.
proc place_and_route {} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
  check_placement

  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[lrange [dict get $::cells_routed $name] 0 2] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
    dict set ::cells_routed $name [concat $now [$inst getPlacementStatus]]
  }
  foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 134 "[dict size $touched] nets to route again"
  global_route -end_incremental

  detailed_route -output_drc $::env(RECOVER_REPORTS)/recover_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  source [file join [file dirname [info script]] extract_corners.tcl]
}

# Routed wires of the resized nets can run longer than the old ones, which the choice above could not see. Cells
# on the paths that then lose slack are sized back and their nets routed once more.
set cells_routed $cells_before
write_resized
place_and_route
for {set round 1} {1} {incr round} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  set standing [dict create]
  dict for {name master} $original {
    if {[get_property [dict get $cells $name] ref_name] ne $master} {
      dict set standing $name $master
    }
  }
  set blamed [dict merge [blamed_cells [endpoint_slacks max $setup_margin] $setup_before $setup_margin $standing 0] \
    [blamed_cells [endpoint_slacks min $hold_margin] $hold_before $hold_margin $standing 1]]
  dict unset blamed ""
  utl::info FLW 136 "routed round $round: [dict size $blamed] resized cells on paths that lost slack"
  if {[dict size $blamed] == 0} {
    break
  }
  if {$round > $::env(RECOVER_ROUTE_ROUNDS)} {
    utl::warn FLW 137 "[dict size $blamed] resized cells still stand on paths that lost slack after $::env(RECOVER_ROUTE_ROUNDS) rounds"
    break
  }
  global_route -start_incremental
  dict for {name master} $blamed {
    replace_cell [dict get $cells $name] [lindex [get_lib_cells */[dict get $original $name]] 0]
  }
  write_resized
  place_and_route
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
