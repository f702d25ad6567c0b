read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc result {ok text} {
  global misses
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {[microns [$die dx]] == $die_ux - $die_lx && [microns [$die dy]] == $die_uy - $die_ly}] \
  "die [microns [$die dx]] x [microns [$die dy]] um as set in the flow"
set tall [expr {$::env(OUTLINE) eq "tall"}]
if {$tall} {
  result [expr {$ratio >= 0.70 && $ratio <= 0.80}] "die is taller than wide, about 3:4 ([format %.3f $ratio])"
} else {
  result [expr {$ratio >= 1.25 && $ratio <= 1.42}] "die is wider than tall, about 4:3 ([format %.3f $ratio])"
}

# macros: place, orientation and keep-out
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    if {[regexp {buffer([0-2])_bank([0-3])} $name -> buffer bank]} {
      dict set macros bank$buffer$bank $inst
    } elseif {[regexp {weight_mem([01])} $name -> index]} {
      dict set macros weight$index $inst
    }
  }
}
result [expr {[dict size $macros] == 14}] "[dict size $macros] of 14 macros found by name"
set grid [[ord::get_db_tech] getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_center [expr {([$core xMin] + [$core xMax]) / 2}]
dict for {key inst} $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
  result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  result [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && ([$box xMin] - [$core xMin]) % $site_width == 0}] "$name on the manufacturing and site grid"
  if {[regexp {bank(\d)(\d)} $key -> buffer bank]} {
    set want [expr {$bank % 2 == 0 ? "R0" : "MX"}]
    set west [expr {$bank < 2}]
    result [expr {[$inst getOrient] eq $want}] "$name orientation [$inst getOrient], pins toward its channel ($want)"
    result [expr {$west ? [$box xMax] < $core_center : [$box xMin] > $core_center}] "$name in the [expr {$west ? "west" : "east"}] column"
  } else {
    set want [expr {$key eq "weight0" ? "R0" : "MX"}]
    result [expr {[$inst getOrient] eq $want}] "$name orientation [$inst getOrient] ($want)"
    if {!$tall} {
      result [expr {[$box xMin] < $core_center && [$box xMax] > $core_center}] "$name in the spine"
    }
  }
}
# in the tall outline the weight macros stand at the west end of channel 2, between the buffer 1 banks
if {$tall && [dict exists $macros bank10] && [dict exists $macros bank11]} {
  set channel_low [[[dict get $macros bank11] getBBox] yMax]
  set channel_high [[[dict get $macros bank10] getBBox] yMin]
  foreach key {weight0 weight1} {
    if {[dict exists $macros $key]} {
      set box [[dict get $macros $key] getBBox]
      result [expr {[$box xMax] < $core_center && [$box yMin] > $channel_low && [$box yMax] < $channel_high}] \
        "[[dict get $macros $key] getName] in the west half of channel 2"
    }
  }
}
foreach {buffer} {0 1 2} {
  foreach {upper lower} {0 1 2 3} {
    if {[dict exists $macros bank$buffer$upper] && [dict exists $macros bank$buffer$lower]} {
      set gap [expr {[[[dict get $macros bank$buffer$upper] getBBox] yMin] - [[[dict get $macros bank$buffer$lower] getBBox] yMax]}]
      result [expr {$gap > 0}] "buffer $buffer banks $upper and $lower face a channel of [microns $gap] um"
    }
  }
}
if {[dict exists $macros weight0] && [dict exists $macros weight1]} {
  result [expr {[[[dict get $macros weight0] getBBox] yMin] > [[[dict get $macros weight1] getBBox] yMax]}] "weight macros face each other, weight_mem0 north"
}

set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {key macro} $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && \
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells inside the [microns $halo] um keep-out of the macros"

# pins: edges, layers and supply taps
proc pin_edge {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set wrong {}
set taps [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $box $die]
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer eq "TopMetal1" && [$box getDX] >= 10 * $dbu && $edge in {north south}} {
          dict incr taps $name,$edge
        } else {
          lappend wrong "$name $layer $edge"
        }
        continue
      }
      if {[string match elem_* $name]} {
        set want west
      } elseif {[string match beam_* $name]} {
        set want east
      } else {
        set want south
      }
      if {$edge ne $want || $layer ni $signal_layers} {
        lappend wrong "$name $layer $edge"
      }
    }
  }
}
result [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge or layer [lrange $wrong 0 5]"

# in the tall outline each edge keeps the order of the wide outline's pins, as the order file lists them
if {$tall} {
  set listed [dict create]
  set stream [open $::env(PIN_ORDER_FILE)]
  while {[gets $stream line] >= 0} {
    if {![string match #* $line]} {
      lassign $line edge index name layer
      dict lappend listed $edge $name
    }
  }
  close $stream
  set placed [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set edge [pin_edge $box $die]
    set along [expr {$edge eq "south" ? [$box xMin] : [$box yMin]}]
    dict lappend placed $edge [list $along [$bterm getName]]
  }
  # the south pins stand in the gap between the lowest banks, which block Metal2 to Metal4 on either side
  if {[dict exists $macros bank21] && [dict exists $macros bank23]} {
    set gap_low [[[dict get $macros bank21] getBBox] xMax]
    set gap_high [[[dict get $macros bank23] getBBox] xMin]
    set outside [lmap entry [dict get $placed south] {
      expr {[lindex $entry 0] >= $gap_low && [lindex $entry 0] <= $gap_high ? [continue] : [lindex $entry 1]}
    }]
    result [expr {[llength $outside] == 0}] "[llength $outside] south pins outside the gap between the lowest banks [lrange $outside 0 5]"
  }
  foreach edge {west east south} {
    set order [lmap entry [lsort -integer -index 0 [dict get $placed $edge]] {lindex $entry 1}]
    set expected [dict get $listed $edge]
    set first_difference [lsearch -exact [lmap a $order b $expected {expr {$a eq $b}}] 0]
    result [expr {$order eq $expected}] "[llength $order] pins of the $edge edge in the order of the wide outline[expr {$first_difference < 0 ? "" : ", first difference at [lindex $order $first_difference]"}]"
  }
}
foreach net {VDD VSS} {
  foreach edge {north south} {
    set count [expr {[dict exists $taps $net,$edge] ? [dict get $taps $net,$edge] : 0}]
    result [expr {$count == 3}] "$net has $count supply taps of 10 um or more on TopMetal1 at the $edge edge"
  }
}

# routing layers
result [expr {$::env(MAX_ROUTING_LAYER) eq "TopMetal1" && $::env(MIN_ROUTING_LAYER) eq "Metal2"}] \
  "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
result [expr {$top_shapes == 0}] "$top_shapes supply shapes on TopMetal2"

# scan chains, traced through the netlist from each scan input
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Repair may have put buffers or pairs of inverters on a scan path; both are followed.
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $found
}

proc reaches_port {net port {inverted 0}} {
  if {!$inverted && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master] && [reaches_port [[$inst findITerm X] getNet] $port $inverted]} {
      return 1
    }
    if {[string match sg13g2_inv_* $master] && [reaches_port [[$inst findITerm Y] getNet] $port [expr {!$inverted}]]} {
      return 1
    }
  }
  return 0
}

proc clock_group {net pattern} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[regexp $pattern [$driver getName] -> kind group]} {
      return $group
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set chain_count $::env(SCAN_CHAIN_COUNT)
set chains_per_group [expr {$chain_count / $::env(SCAN_GROUP_COUNT)}]
set pattern "([join $::env(SCAN_CLOCK_MUX_PATTERNS) |])(\[0-9\]+)"
set lengths {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set groups {}
  set last ""
  set broken ""
  while {$net ne "NULL" && ![reaches_port $net scan_out\[$chain\]]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set broken "[llength $loads] scan loads on [$net getName]"
      break
    }
    set last [lindex $loads 0]
    lappend groups [clock_group [[$last findITerm CLK] getNet] $pattern]
    incr length
    set net [[$last findITerm Q] getNet]
    if {$length > 100000} {
      set broken loop
      break
    }
  }
  if {$net eq "NULL" && $broken eq ""} {
    set broken "no net"
  }
  set want [expr {$chain / $chains_per_group}]
  result [expr {$broken eq ""}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] $broken"
  result [expr {[llength [lsort -unique $groups]] == 1 && [lindex $groups 0] eq $want}] \
    "chain $chain holds group $want alone ([lsort -unique $groups])"
  result [expr {$last ne "" && ![string match $::env(SCAN_SYNC_FIRST_STAGE) [$last getName]]}] \
    "chain $chain does not end on a synchronizer's first stage"
  lappend lengths $length
  incr stitched $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
result [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flip-flops in the chains"
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$longest > 0 ? ($longest - [tcl::mathfunc::min {*}$lengths]) / double($longest) : 1}]
result [expr {$spread <= 0.02}] [format "chain lengths %d to %d, within %.1f%% of each other (2%% allowed)" \
  [tcl::mathfunc::min {*}$lengths] $longest [expr {100 * $spread}]]

# scan enable tree
# Every test enable of a scan flop or clock gate hangs on a leaf of the designed tree, and each leaf reaches the
# generator's gate through one designed buffer a level. Test enables tied in the RTL (the generator's own group
# gates) are counted apart, and only clock gates may have one.
proc tree_level {inst} {
  if {$inst eq "" || ![regexp {^scan_enable_buffer_([0-9]+)_[0-9]+$} [$inst getName] -> level]} {
    return -1
  }
  return $level
}

proc cell_text {inst} {
  if {$inst eq ""} {
    return "no driver"
  }
  return "[$inst getName] [[$inst getMaster] getName]"
}

proc is_buffer {inst} {
  return [expr {$inst ne "" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]}]
}

set leaf_buffer $::env(SCAN_ENABLE_LEAF_BUFFER)
set trunk_buffer $::env(SCAN_ENABLE_TRUNK_BUFFER)
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[tree_level $inst] >= 0} {
    incr tree_buffers
  }
}
set foreign {}
set tied 0
set gates 0
set flops 0
set leaves [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set clock_gate [string match *lgcp* $master]
  if {!$clock_gate && ![string match sg13g2_sdf* $master]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  if {$clock_gate && $driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    incr tied
    continue
  }
  incr [expr {$clock_gate ? "gates" : "flops"}]
  if {[tree_level $driver] == 0 && [[$driver getMaster] getName] eq $leaf_buffer} {
    dict set leaves [$driver getName] $driver
  } elseif {$tree_buffers == 0 && $driver ne "" && ![is_buffer $driver]} {
    # a tree within the fanout needs no buffer, and its loads hang on the gate's net
    dict set roots [$net getName] [cell_text $driver]
  } else {
    lappend foreign "[$inst getName]/SCE ([cell_text $driver])"
  }
}
result [expr {[llength $foreign] == 0}] "[llength $foreign] of [expr {$gates + $flops}] test enables ($gates clock gates,\
  $flops scan flops) not on a leaf of the scan enable tree [join [lrange $foreign 0 5] {, }]"

# each leaf up to the first cell that is not a designed buffer, whose net must be the generator's output
set broken {}
set depths [dict create]
set per_level [dict create]
dict for {name leaf} $leaves {
  set level 0
  set cell $leaf
  while {true} {
    dict set per_level $level [$cell getName] 1
    set net [[$cell findITerm A] getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    set up [tree_level $driver]
    if {$up < 0} {
      break
    }
    if {$up != $level + 1 || [[$driver getMaster] getName] ne $trunk_buffer} {
      break
    }
    set cell $driver
    incr level
  }
  if {$up >= 0 || $driver eq "" || [is_buffer $driver]} {
    lappend broken "[$cell getName] driven by [cell_text $driver]"
    continue
  }
  dict set roots [$net getName] [cell_text $driver]
  dict incr depths [expr {$level + 1}]
}
set broken [lsort -unique $broken]
result [expr {[llength $broken] == 0}] "scan enable tree buffers whose driver is not the designed buffer a level up or\
  the generator's gate: [llength $broken] [join [lrange $broken 0 5] {, }]"
set counts [lmap level [lsort -integer [dict keys $per_level]] {dict size [dict get $per_level $level]}]
result [expr {[dict size $roots] == 1 && [dict size $depths] <= 1}] "scan enable tree from [join [dict keys $roots] {, }]\
  ([join [dict values $roots] {, }]), [join [dict keys $depths] {, }] levels of [join $counts {, }] buffers from the leaves up,\
  $tied clock gates tied"

puts "[expr {$misses == 0 ? "floorplan and scan targets met" : "$misses misses"}]"
exit [expr {$misses == 0 ? 0 : 1}]
