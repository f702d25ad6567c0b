# Spare cells for later fixes in the metal layers alone. Each group holds the kinds of SPARE_CELL_KINDS, its inputs
# tied low through tie cells of its own, and its outputs left open. Groups stand beside the registers of the modules
# in SPARE_GROUPS_NEAR, where small fixes usually land, and the rest on a grid over the standard-cell area.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster [lindex $::env(SPARE_TIE_CELL) 0]]
set tie_pin [lindex $::env(SPARE_TIE_CELL) 1]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# group positions beside the registers of a module, one for each slice of them taken from west to east
proc module_positions {block prefix count} {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend points [$inst getLocation]
    }
  }
  if {[llength $points] < $count} {
    utl::error FLW 80 "only [llength $points] registers match $prefix for $count spare groups"
  }
  set points [lsort -integer -index 0 $points]
  set positions {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * [llength $points] / $count}]
    set last [expr {($slice + 1) * [llength $points] / $count - 1}]
    set members [lrange $points $first $last]
    set xs [lsort -integer [lmap point $members { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $members { lindex $point 1 }]]
    set middle [expr {[llength $members] / 2}]
    lappend positions [list [lindex $xs $middle] [lindex $ys $middle]]
  }
  return $positions
}

# macro outlines with their halo, which no spare group may enter
set halo [expr {int($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc is_blocked {x y blocked} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# even grid over the standard-cell area, refined until it holds enough free points
proc grid_positions {core blocked count} {
  for {set steps 4} {$steps <= 64} {incr steps} {
    set free {}
    for {set row 0} {$row < $steps} {incr row} {
      for {set column 0} {$column < $steps} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $steps}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $steps}]
        if {![is_blocked $x $y $blocked]} {
          lappend free [list [expr {int($x)}] [expr {int($y)}]]
        }
      }
    }
    if {[llength $free] >= $count} {
      set chosen {}
      for {set index 0} {$index < $count} {incr index} {
        lappend chosen [lindex $free [expr {$index * [llength $free] / $count}]]
      }
      return $chosen
    }
  }
  utl::error FLW 81 "no grid over the core leaves $count free points for spare groups"
}

set positions {}
foreach {prefix count} $::env(SPARE_GROUPS_NEAR) {
  lappend positions {*}[module_positions $block $prefix $count]
}
lappend positions {*}[grid_positions $core $blocked $::env(SPARE_GROUPS_SPREAD)]

# functional clock nets leaving the core's clock multiplexers, with the registers on them
set clock_sinks {}
foreach inst [$block getInsts] {
  if {![string match *clock_mux_core_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[[$load getInst] getMaster] ne "NULL" && [[[$load getInst] getMaster] isSequential]} {
        lappend clock_sinks [list {*}[[$load getInst] getLocation] $net]
      }
    }
  }
}
if {[llength $clock_sinks] == 0} {
  utl::error FLW 82 "no register hangs directly on a core clock multiplexer"
}
proc nearest_clock {x y clock_sinks} {
  set best ""
  set best_distance inf
  foreach sink $clock_sinks {
    lassign $sink sx sy net
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the groups
set kinds $::env(SPARE_CELL_KINDS)
set spares 0
set ties 0
set spare_area 0
set group 0
foreach position $positions {
  lassign $position x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - 40000))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  set clock_net [nearest_clock $x $y $clock_sinks]

  set inputs {}
  set cells {}
  set index 0
  foreach kind $kinds {
    set master [$db findMaster $kind]
    if {$master eq "NULL"} {
      utl::error FLW 83 "spare cell kind $kind is not in the library"
    }
    set inst [odb::dbInst_create $block $master spare_${group}_${index}_[string map {sg13g2_ {}} $kind]]
    lappend cells $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        [$inst findITerm CLK] connect $clock_net
      } else {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
    incr spares
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    incr index
  }

  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_[expr {$first / $tie_fanout}]]
    set net [odb::dbNet_create $block spare_${group}_low_[expr {$first / $tie_fanout}]]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie
    incr ties
  }

  # side by side along the row, for the detailed placer to legalise
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr group
}
global_connect

# kept through repair; the flip-flops stay free until the clock tree is built
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

utl::info FLW 84 "$group spare groups: $spares spare cells and $ties tie cells, [format %.0f [expr {$spare_area / 1e6}]] um2 of spare cells"
