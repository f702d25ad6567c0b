source [file join [file dirname [info script]] pins_common.tcl]

# The element stream enters between the weight macros, the demodulator ports leave along channel 2, and the
# south pins stand in the gap between the columns below the lowest banks.
set weight_gap_low [[macro_box $block {weight_mem1}] yMax]
set weight_gap_high [[macro_box $block {weight_mem0}] yMin]
set channel_2_low [[macro_box $block {buffer1_bank1}] yMax]
set channel_2_high [[macro_box $block {buffer1_bank0}] yMin]
set gap_low [[macro_box $block {buffer2_bank1}] xMax]
set gap_high [[macro_box $block {buffer2_bank3}] xMin]
set ranges [dict create west [list $weight_gap_low $weight_gap_high] east [list $channel_2_low $channel_2_high] \
  south [list $gap_low $gap_high]]

# Each edge keeps the order and layers of the wide outline's pins, so that the chip's wiring to either outline
# meets the pins in one sequence. They are spread evenly over each edge's range.
set order [dict create]
set stream [open $::env(PIN_ORDER_FILE)]
while {[gets $stream line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line edge index name layer
  dict lappend order $edge [list $name $layer]
}
close $stream

set die [$block getDieArea]
foreach edge {west east south} {
  set listed [lsort [lmap entry [dict get $order $edge] {lindex $entry 0}]]
  if {$listed ne [lsort [set $edge]]} {
    utl::error FLW 12 "the pin order of the $edge edge does not list exactly the design's $edge ports"
  }
  lassign [dict get $ranges $edge] low high
  set count [llength [dict get $order $edge]]
  set step [expr {double($high - $low) / $count}]
  set position 0
  foreach entry [dict get $order $edge] {
    lassign $entry name layer
    set along [expr {($low + ($position + 0.5) * $step) / $dbu}]
    switch $edge {
      west { set location [list [microns [$die xMin]] $along] }
      east { set location [list [microns [$die xMax]] $along] }
      south { set location [list $along [microns [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr position
  }
  utl::info FLW 13 [format "%d pins on the %s edge, %.2f um apart" $count $edge [expr {$step / $dbu}]]
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
