set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_box {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getBBox]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "[llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc microns {value} {
  upvar 1 dbu dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# ports by edge
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match elem_* $name]} {
    lappend west $name
  } elseif {[string match beam_* $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}

# pins in the ranges that the outline's script sets, fixed so that the flow's own pin step leaves them
proc place_block_pins {block west west_range east east_range south south_range} {
  set_io_pin_constraint -pin_names $west -region left:[join $west_range -]
  set_io_pin_constraint -pin_names $east -region right:[join $east_range -]
  set_io_pin_constraint -pin_names $south -region bottom:[join $south_range -]
  place_pins -hor_layers $::env(PIN_HORIZONTAL_LAYERS) -ver_layers $::env(PIN_VERTICAL_LAYERS)

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
}
