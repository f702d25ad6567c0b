read_db $::env(CHANNEL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc bank_box {name} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match ${name}* [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 150 "no macro $name"
}

# channels between the pairs of bank rows, corridors across the rows between the columns
set gap_low [[bank_box buffer2_bank1] xMax]
set gap_high [[bank_box buffer2_bank3] xMin]
set regions [list \
  channel_1 [[bank_box buffer0_bank1] yMax] [[bank_box buffer0_bank0] yMin] \
  channel_2 [[bank_box buffer1_bank1] yMax] [[bank_box buffer1_bank0] yMin] \
  channel_3 [[bank_box buffer2_bank1] yMax] [[bank_box buffer2_bank0] yMin]]
set corridors [list \
  "channel 1 to channel 2" [[bank_box buffer1_bank0] yMin] [[bank_box buffer0_bank1] yMax] \
  "channel 2 to channel 3" [[bank_box buffer2_bank0] yMin] [[bank_box buffer1_bank1] yMax] \
  "channel 3 to the south edge" [$core yMin] [[bank_box buffer2_bank1] yMax]]

# standard-cell area by channel, and in the gap between the columns elsewhere
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set where other
  foreach {name low high} $regions {
    if {$y >= $low && $y < $high} {
      set where $name
    }
  }
  if {$where eq "other" && $x > $gap_low && $x < $gap_high} {
    set where gap
  }
  dict incr area $where [expr {[$master getWidth] * [$master getHeight]}]
}
foreach {name low high} $regions {
  set size [expr {[microns [$core dx]] * [microns [expr {$high - $low}]]}]
  set cells [expr {[dict exists $area $name] ? [dict get $area $name] / double($dbu) / $dbu : 0}]
  utl::info FLW 151 [format "%-10s %7.1f um high, %9.0f um2 of cells, %4.1f%% of its area" $name [microns [expr {$high - $low}]] $cells [expr {100 * $cells / $size}]]
}
foreach where {gap other} {
  set cells [expr {[dict exists $area $where] ? [dict get $area $where] / double($dbu) / $dbu : 0}]
  utl::info FLW 152 [format "%-10s %9.0f um2 of cells" $where $cells]
}

# nets that must cross each corridor, against the upright tracks of the gap and of TopMetal1 over the whole width
set clear [microns [expr {$gap_high - $gap_low}]]
set gap_tracks [expr {2 * int($clear / 0.48)}]
set top_tracks [expr {int([microns [$core dx]] / 2.28)}]
foreach {name low high} $corridors {
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set below 0
    set above 0
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y < $low} { set below 1 } elseif {$y > $high} { set above 1 }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {[$box yMax] <= $low} { set below 1 } elseif {[$box yMin] >= $high} { set above 1 }
    }
    if {$below && $above} {
      incr crossing
    }
  }
  utl::info FLW 153 [format "%-28s %4d nets across %.0f um, %d tracks on Metal2 and Metal4 in the gap, %d on TopMetal1" \
    $name $crossing [microns [expr {$high - $low}]] $gap_tracks $top_tracks]
}

# longest nets by half perimeter
set lengths {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lappend lengths [list [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}] [$net getName] [llength $xs]]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $lengths] 0 9] {
  lassign $entry length name pins
  utl::info FLW 154 [format "%7.0f um  %3d pins  %s" [microns $length] $pins $name]
}
