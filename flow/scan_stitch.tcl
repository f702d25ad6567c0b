set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set group_count $::env(SCAN_GROUP_COUNT)
set chains_per_group [expr {$chain_count / $group_count}]
set mux_pattern "([join $::env(SCAN_CLOCK_MUX_PATTERNS) |])(\[0-9\]+)"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Follows a clock net up through buffers, inverters and clock gates to the group's clock multiplexer.
proc clock_group {net mux_pattern} {
  set visited {}
  while {$net ne "NULL"} {
    if {[info exists ::group_of_net($net)]} {
      set group $::group_of_net($net)
      break
    }
    lappend visited $net
    set driver [driver_of $net]
    if {$driver eq ""} {
      set group ""
      break
    }
    if {[regexp $mux_pattern [$driver getName] -> kind group] || [regexp $mux_pattern [$net getName] -> kind group]} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set group ""
      break
    }
  }
  foreach seen $visited {
    set ::group_of_net($seen) $group
  }
  return $group
}

# scan flip-flops by group
array unset ::group_of_net
set members [dict create]
set lost {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set group [clock_group [[$inst findITerm CLK] getNet] $mux_pattern]
  if {$group eq "" || $group >= $group_count} {
    lappend lost [$inst getName]
    continue
  }
  dict lappend members $group $inst
}
if {[llength $lost] > 0} {
  utl::error FLW 40 "[llength $lost] scan flip-flops have no group clock multiplexer on their clock: [lrange $lost 0 9]"
}

set sizes {}
for {set group 0} {$group < $group_count} {incr group} {
  set size [expr {[dict exists $members $group] ? [llength [dict get $members $group]] : 0}]
  lappend sizes $size
  utl::info FLW 41 "group $group holds $size scan flip-flops"
}
set spread [expr {([tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]) / double([tcl::mathfunc::max {*}$sizes])}]
if {$spread > 0.02} {
  utl::warn FLW 42 "GROUPS UNBALANCED: group sizes $sizes differ by [format %.1f [expr {100 * $spread}]]%, chains cannot come within 2%; the groups are set in the RTL"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 43 "no port $name"
  }
  return $bterm
}

# Orders a group's flops in bands from the south edge, west to east and back, and cuts the path into equal chains.
set band_height [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)
set description {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set group [expr {$chain / $chains_per_group}]
  set index [expr {$chain % $chains_per_group}]
  if {$index == 0} {
    set keyed {}
    foreach inst [dict get $members $group] {
      lassign [$inst getLocation] x y
      set band [expr {$y / $band_height}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    set group_size [llength $ordered]
  }
  set first [expr {$index * $group_size / $chains_per_group}]
  set last [expr {($index + 1) * $group_size / $chains_per_group - 1}]
  set flops [lrange $ordered $first $last]

  # A chain never ends on a synchronizer's first stage: the nearest flop before it takes the end.
  set end [expr {[llength $flops] - 1}]
  if {[string match $sync_pattern [[lindex $flops $end] getName]]} {
    for {set swap [expr {$end - 1}]} {$swap >= 0} {incr swap -1} {
      if {![string match $sync_pattern [[lindex $flops $swap] getName]]} {
        set moved [lindex $flops $swap]
        set flops [lreplace $flops $swap $swap [lindex $flops $end]]
        lset flops $end $moved
        break
      }
    }
  }

  # scan input, behind the port buffer if there is one
  set scan_in [port_net $block scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    set net [[[lindex $loads 0] findITerm X] getNet]
  }

  foreach inst $flops {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan_q]
      $output connect $net
    }
  }

  # scan output, ahead of the port buffer if there is one; a tie cell left without loads goes
  set scan_out [port_net $block scan_out\[$chain\]]
  set old_net [$scan_out getNet]
  set target $scan_out
  if {$old_net ne "NULL"} {
    set driver [driver_of $old_net]
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set target [$driver findITerm A]
      set old_net [$target getNet]
    }
    $target disconnect
  }
  $target connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set tie [driver_of $old_net]
    if {[llength [$old_net getITerms]] == 1 && $tie ne "" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }

  lappend description [list $chain $group scan_in\[$chain\] scan_out\[$chain\] [llength $flops] [lmap inst $flops {$inst getName}]]
}

# scan description, the hand-off view of the chains
set lengths [lmap chain $description {lindex $chain 4}]
set channel [open $::env(SCAN_CHAINS_FILE) w]
puts $channel "# design [$block getName]"
puts $channel "# chains $chain_count, groups $group_count, chain c on group_clk(c / $chains_per_group)"
puts $channel "# lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], group totals $sizes"
puts $channel "# order: scan_in first, scan_out last"
foreach chain $description {
  lassign $chain number group input output length registers
  puts $channel ""
  puts $channel "chain $number group $group scan_in $input scan_out $output length $length"
  foreach register $registers {
    puts $channel "  $register"
  }
}
close $channel
utl::info FLW 44 "$chain_count chains stitched, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], written to $::env(SCAN_CHAINS_FILE)"
