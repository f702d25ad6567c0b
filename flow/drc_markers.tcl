proc fail {message} {
  puts "MARKER TABLE FAIL: $message"
  exit 1
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc buckets {box} {
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
    for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

proc insts_at {box} {
  set found {}
  foreach key [buckets $box] {
    if {![dict exists $::inst_buckets $key]} continue
    foreach {inst inst_box} [dict get $::inst_buckets $key] {
      if {[overlaps $box $inst_box] && $inst ni $found} { lappend found $inst }
    }
  }
  return $found
}

proc master_at {x y} {
  set insts [insts_at [list $x $y $x $y]]
  if {$insts eq ""} { return - }
  return [[[lindex $insts 0] getMaster] getName]
}

# the marker's box in the master's own frame, and the master's shapes on the rule's layer that it touches
proc master_shapes {inst box layer} {
  lassign [dict get $::inst_boxes $inst] x0 y0
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set corners {}
  foreach {x y} [list [lindex $box 0] [lindex $box 1] [lindex $box 2] [lindex $box 3]] {
    set dx [expr {$x - $x0}]
    set dy [expr {$y - $y0}]
    switch [$inst getOrient] {
      R0 { lappend corners $dx $dy }
      MX { lappend corners $dx [expr {$height - $dy}] }
      MY { lappend corners [expr {$width - $dx}] $dy }
      R180 { lappend corners [expr {$width - $dx}] [expr {$height - $dy}] }
      default { return "orientation [$inst getOrient]" }
    }
  }
  lassign $corners ax ay bx by
  set local [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
  set names {}
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] { lappend shapes [$mterm getName] $shape }
    }
  }
  foreach shape [$master getObstructions] { lappend shapes OBS $shape }
  foreach {name shape} $shapes {
    if {$layer ne "" && [[$shape getTechLayer] getName] ne $layer} continue
    if {[overlaps $local [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] && $name ni $names} {
      lappend names $name
    }
  }
  set um [expr {double($::dbu)}]
  return [format "%s at %.3f,%.3f" [expr {$names eq "" ? "no shape" : [join $names /]}] \
    [expr {($ax + $bx) / 2 / $um}] [expr {($ay + $by) / 2 / $um}]]
}

proc near_marker {box} {
  foreach key [buckets $box] {
    if {[dict exists $::marker_buckets $key]} { return 1 }
  }
  return 0
}

# wire shapes on a layer that touch a marker
proc note_wire {net layer box} {
  foreach key [buckets $box] {
    if {![dict exists $::marker_buckets $key]} continue
    foreach index [dict get $::marker_buckets $key] {
      set marker [lindex $::markers $index]
      if {[lindex $marker 2] ne "" && [lindex $marker 2] ne $layer} continue
      if {![overlaps [lindex $marker 1] $box]} continue
      dict lappend ::wires $index [list $net $layer]
    }
  }
}

proc note_via {net via origin_x origin_y} {
  foreach shape [$via getBoxes] {
    note_wire $net [[$shape getTechLayer] getName] [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
      [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
  }
}

read_db $::env(MARKER_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set design [$block getName]
set bucket [expr {5 * $dbu}]

# markers of every report database of the run: rule, box in database units, layer of the rule
set files [lsort [glob -nocomplain -directory $::env(MARKER_DIR) *.lyrdb]]
if {$files eq ""} { fail "no marker database in $::env(MARKER_DIR)" }
set markers {}
set number {(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)}
foreach file $files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {^\s*<\?xml[^>]*>\s*<report-database>.*</report-database>\s*$} $text]} {
    fail "[file tail $file] is not a whole report database"
  }
  set items [regexp -all -inline {<item>.*?</item>} $text]
  if {[llength $items] != [regexp -all {<item>} $text]} { fail "[file tail $file] has an item that does not close" }
  foreach item $items {
    if {![regexp {<category>[^<]*'([^']+)'</category>} $item -> rule]} { fail "[file tail $file]: an item without a rule" }
    if {![regexp {<cell>([^<]*)</cell>} $item -> cell] || $cell ne $design} {
      fail "[file tail $file]: a marker of $rule in cell '$cell', not in $design"
    }
    set xs {}
    set ys {}
    foreach {match value} [regexp -all -inline {<value>([^<]*)</value>} $item] {
      if {![regexp {^(edge-pair|edge|polygon|box|path): (.*)$} $value -> kind coordinates]} continue
      foreach {match x y} [regexp -all -inline "$number,$number" $coordinates] {
        lappend xs [expr {round($x * $dbu)}]
        lappend ys [expr {round($y * $dbu)}]
      }
    }
    if {$xs eq ""} { fail "[file tail $file]: a marker of $rule without a shape" }
    set layer ""
    if {[regexp {^M([1-5])\.} $rule -> level]} { set layer Metal$level }
    if {[regexp {^V([1-4])\.} $rule -> level]} { set layer Via$level }
    lappend markers [list $rule [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] $layer]
  }
}

# cells by location
set inst_buckets [dict create]
set inst_boxes [dict create]
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  dict set inst_boxes $inst $box
  foreach key [buckets $box] { dict lappend inst_buckets $key $inst $box }
}

# routed and special wires at the markers
set marker_buckets [dict create]
set index 0
foreach marker $markers {
  foreach key [buckets [lindex $marker 1]] { dict lappend marker_buckets $key $index }
  incr index
}
set wires [dict create]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {![near_marker $box]} continue
      if {![$sbox isVia]} {
        note_wire $name [[$sbox getTechLayer] getName] $box
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      lassign [$sbox getViaXY] x y
      note_via $name $via $x $y
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {![near_marker $box]} continue
    if {![$shape isVia]} {
      note_wire $name [[$shape getTechLayer] getName] $box
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    set via_box [$via getBBox]
    note_via $name $via [expr {[lindex $box 0] - [$via_box xMin]}] [expr {[lindex $box 1] - [$via_box yMin]}]
  }
}

# one row a marker, and counts by rule and by the pair of cells or the cell and wire that meet
set table [open $::env(MARKER_TABLE) w]
puts $table "marker\trule\tx um\ty um\tcells under, with the shapes touched in their own frame\tleft\tright\tabove\tbelow\twires"
set by_rule [dict create]
set by_pair [dict create]
set index 0
foreach marker $markers {
  lassign $marker rule box layer
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set under {}
  foreach inst [insts_at $box] { lappend under [list [lindex [dict get $inst_boxes $inst] 0] $inst] }
  set under [lmap entry [lsort -integer -index 0 $under] {lindex $entry 1}]
  set wire_list [expr {[dict exists $wires $index] ? [lsort -unique [dict get $wires $index]] : ""}]
  if {$under eq "" && $wire_list eq ""} { fail "marker $index of $rule at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] lies on no cell and no wire" }
  set cells {}
  set masters {}
  foreach inst $under {
    lappend cells "[[$inst getMaster] getName] [$inst getName] ([master_shapes $inst $box $layer])"
    lappend masters [[$inst getMaster] getName]
  }
  lassign {- - - -} left right above below
  if {$under ne ""} {
    set first [dict get $inst_boxes [lindex $under 0]]
    set last [dict get $inst_boxes [lindex $under end]]
    set left [master_at [expr {[lindex $first 0] - 1}] $y]
    set right [master_at [expr {[lindex $last 2] + 1}] $y]
    set above [master_at $x [expr {[lindex $first 3] + 1}]]
    set below [master_at $x [expr {[lindex $first 1] - 1}]]
  }
  set pair [join $masters " | "]
  if {[llength $masters] < 2 && $wire_list ne ""} { append pair " | wire [lindex $wire_list 0 1]" }
  dict incr by_rule $rule
  dict incr by_pair "$rule  $pair"
  puts $table [join [list $index $rule [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
    [join $cells "; "] $left $right $above $below [join [lmap wire $wire_list {join $wire " "}] ", "]] \t]
  incr index
}
close $table

puts "markers by rule"
dict for {rule count} $by_rule { puts [format "  %-12s %6d" $rule $count] }
if {$markers eq ""} { puts "  none" }
puts "markers by rule and the cells or wire that meet"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $by_pair] { puts [format "  %6d  %s" $count $pair] }
if {$markers eq ""} { puts "  none" }
puts "MARKER TABLE: [llength $markers] markers from [llength $files] report databases, each row in $::env(MARKER_TABLE)"
