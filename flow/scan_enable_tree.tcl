# Scan enable distribution
# The scan enable drives the SCE pin of every scan flop and the test enable of every clock gate. Left to repair,
# it was buffered afresh in every run, with chains of small inverters whose depth followed placement. Here it
# gets a tree of its own: the loads are split by location into groups of at most SCAN_ENABLE_FANOUT, each group is
# driven by a buffer at its centre, and the buffers are grouped the same way, level by level, up to one buffer beside
# the generator's gate. The tree and the net from the gate are kept through repair.
set block [ord::get_db_block]
set db [ord::get_db]
set fanout $::env(SCAN_ENABLE_FANOUT)
set leaf_master [$db findMaster $::env(SCAN_ENABLE_LEAF_BUFFER)]
set trunk_master [$db findMaster $::env(SCAN_ENABLE_TRUNK_BUFFER)]

# the net on the SCE pins of the scan flip-flops, which scan replacement joined to the generator's enable
set counts [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $test_enable eq "NULL" || [$test_enable getNet] eq "NULL"} {
    continue
  }
  dict incr counts [[$test_enable getNet] getName]
  incr scan_flops
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
if {$scan_flops == 0 || [lindex $ranked 1] < 0.9 * $scan_flops} {
  utl::error FLW 111 "no net holds nine tenths of the $scan_flops scan enable pins: [lrange $ranked 0 5]"
}
set enable_net [$block findNet [lindex $ranked 0]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Synthesis buffered the enable ahead of some clock gates' test enables, and the tree took those buffers as loads,
# so a buffer of synthesis ended up driving test enables below a leaf. Every such pin moves onto the enable net and
# the buffers that drive nothing after that are removed. A pin behind an odd number of inverters wants the
# complement of the enable, which the tree does not carry, so the flow stops on it.
set enable_id [$enable_net getId]
set passed [dict create]
set moved 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {$test_enable eq "NULL" || [$test_enable getNet] eq "NULL"} {
    continue
  }
  set net [$test_enable getNet]
  set inverted 0
  set cells {}
  while {[$net getId] != $enable_id} {
    set cell [driver_of $net]
    if {$cell eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
      break
    }
    lappend cells $cell
    if {[string match sg13g2_inv_* [[$cell getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$net eq "NULL" || [$net getId] != $enable_id || [llength $cells] == 0} {
    continue
  }
  if {$inverted} {
    utl::error FLW 114 "[$inst getName]/SCE takes the scan enable through an odd number of inverters: [lmap cell $cells {$cell getName}]"
  }
  $test_enable disconnect
  $test_enable connect $enable_net
  foreach cell $cells {
    dict set passed [$cell getName] $cell
  }
  incr moved
}

# a chain is swept from its far end, one cell a pass
set removed {}
set swept 1
while {$swept} {
  set swept 0
  dict for {name cell} $passed {
    set output_net [[$cell findITerm [expr {[string match sg13g2_inv_* [[$cell getMaster] getName]] ? "Y" : "X"}]] getNet]
    if {$output_net ne "NULL" && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]] > 0)} {
      continue
    }
    lappend removed "$name [[$cell getMaster] getName]"
    odb::dbInst_destroy $cell
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    dict unset passed $name
    set swept 1
  }
}
utl::info FLW 115 "$moved test enable pins moved onto [$enable_net getName], [llength $removed] buffers and inverters of\
  synthesis removed: [lrange $removed 0 9]"

proc load_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split a list of {x y load} by the median of its longer side until no part holds more than the fanout
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  # parts of a power of the fanout keep the groups full
  set parts [expr {int(ceil(double([llength $loads]) / $fanout))}]
  set half [expr {(($parts + 1) / 2) * $fanout}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
            [split_loads [lrange $sorted $half end] $fanout]]
}

set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [concat [load_location $iterm] [list $iterm]]
  }
}
set sink_count [llength $loads]

set level 0
set buffers 0
while {[llength $loads] > $fanout} {
  set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
  set next {}
  set index 0
  foreach group [split_loads $loads $fanout] {
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    set inst [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$inst findITerm X] connect $net
    set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend next [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] [$inst findITerm A]]
    incr index
    incr buffers
  }
  set loads $next
  utl::info FLW 112 "scan enable level $level: $index buffers"
  incr level
}

# The top of the tree is one buffer beside the generator's gate, so that the gate drives a short net that repair
# leaves alone. Loads within the fanout hang on the gate's net directly.
set gate [driver_of $enable_net]
if {$gate eq ""} {
  utl::error FLW 116 "nothing drives the scan enable net [$enable_net getName]"
}
if {$level > 0} {
  set net [odb::dbNet_create $block scan_enable_${level}_0]
  set inst [odb::dbInst_create $block $trunk_master scan_enable_buffer_${level}_0]
  foreach load $loads {
    [lindex $load 2] connect $net
  }
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $enable_net
  lassign [$gate getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set loads [list [list $x $y [$inst findITerm A]]]
  utl::info FLW 112 "scan enable level $level: 1 buffer beside [$gate getName]"
  incr buffers
  incr level
} else {
  foreach load $loads {
    [lindex $load 2] connect $enable_net
  }
}
global_connect

foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[regexp {^scan_enable_[0-9]+_[0-9]+$} [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
set_dont_touch [get_nets [string map {\\ {}} [$enable_net getName]]]
utl::info FLW 113 "scan enable tree: $sink_count loads, $buffers buffers in $level levels, [llength $loads] on [$enable_net getName]"
