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

# channels and spine from the placed banks
set channel_1_low [[macro_box $block {buffer0_bank1}] yMax]
set channel_1_high [[macro_box $block {buffer0_bank0}] yMin]
set channel_2_low [[macro_box $block {buffer1_bank1}] yMax]
set channel_2_high [[macro_box $block {buffer1_bank0}] yMin]
set spine_low [[macro_box $block {buffer2_bank1}] xMax]
set spine_high [[macro_box $block {buffer2_bank3}] xMin]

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

set_io_pin_constraint -pin_names $west -region left:[microns $channel_1_low]-[microns $channel_1_high]
set_io_pin_constraint -pin_names $east -region right:[microns $channel_2_low]-[microns $channel_2_high]
set_io_pin_constraint -pin_names $south -region bottom:[microns $spine_low]-[microns $spine_high]
place_pins -hor_layers $::env(PIN_HORIZONTAL_LAYERS) -ver_layers $::env(PIN_VERTICAL_LAYERS)

# fixed, so that the flow's own pin step leaves them
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
