# Hold, slew and load repair of a routed design on its extracted parasitics. Only the nets whose pins change or move lose their
# wires, and the caller routes them again.
set block [ord::get_db_block]

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# placed cells and net pins before the repair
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

global_route -start_incremental

# Pins and logic cones stay as they are, so that the repaired netlist stays close to the one it mends.
if {$::route_repair_hold} {
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_pin_swap \
    -skip_cell_moves -skip_placing_again
}

# setup on the routed wires, in the round that asks for it
if {[info exists ::route_repair_setup] && $::route_repair_setup} {
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_pin_swap -skip_cell_moves -skip_placing_again
}

# Slew and load on the routed wires
# Slew was repaired before routing alone, so a long routed net could end over a pin's limit: on four layouts of
# release 1.1 a weight macro address net read 21 to 90 ps over. The extracted design is repaired again here, after
# the hold buffers, which can weaken a net's driver.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)

# A macro pin that two rounds of repair left over its limit gets a buffer of its own beside it, since the repair's
# buffer stayed too far from the pin (a BIST address pin of release 3.0 read 0.39 ns against 0.38 at the fast
# corner after both rounds).
if {[info exists ::route_repair_pins]} {
  set index 0
  foreach name $::route_repair_pins {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]} {
      set y [expr {[$macro yMin] / double($dbu) - 15.0}]
    } else {
      set y [expr {[$macro yMax] / double($dbu) + 15.0}]
    }
    insert_buffer -load_pins $pin -buffer_cell $::env(ROUTE_PIN_BUFFER) -location [list $x $y] \
      -buffer_name pin_slew_buffer_$index -net_name pin_slew_net_$index
    utl::info FLW 73 "buffer beside $name at ($x, $y)"
    incr index
  }
}
detailed_placement
check_placement

# nets whose pins changed or moved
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
utl::info FLW 71 "[dict size $touched] nets to route again after the repair"
global_route -end_incremental
