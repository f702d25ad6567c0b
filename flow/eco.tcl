set_thread_count $::env(NUM_CORES)

# libraries by corner
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(ECO_INPUT_DB)
read_sdc $::env(ECO_INPUT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics of the routed design: the sign-off extraction where it is given, else an extraction here.
source [file join [file dirname [info script]] layer_rc.tcl]
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  source [file join [file dirname [info script]] extract_corners.tcl]
}

# timing before the repair
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Each placed cell and each net's pins before the repair, to find what the repair touched.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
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

# repair on the routed design
remove_fillers
global_route -start_incremental
repair_design
# Pins and logic cones stay as they are, so that the repaired netlist stays close to the one it mends.
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap
detailed_placement
check_placement

# Wires of every net whose pins changed or moved are removed, so that the router routes it again.
set touched {}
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
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# route, fill and connect the new cells
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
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
