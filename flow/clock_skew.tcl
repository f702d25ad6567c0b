# libraries by corner
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# parasitics: extracted once the design is routed, else estimated from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source [file join [file dirname [info script]] extract_corners.tcl]
} else {
  source [file join [file dirname [info script]] layer_rc.tcl]
  estimate_parasitics -placement
}

# flip-flop clock pins; macros and clock gates are left out
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
    continue
  }
  if {[string match *lgcp* [get_property $cell ref_name]]} {
    continue
  }
  lappend sinks $pin
}

# Each register's arrival is the middle of its early and late rising edge, which takes the derates out,
# so that the spread is that of the tree alone.
set clocks $::env(SKEW_CLOCKS)
set limit $::env(SKEW_LIMIT)
set arrivals [dict create]
foreach corner {slow fast} {
  foreach pin $sinks {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    foreach line [split $text \n] {
      if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late] && $clock in $clocks} {
        set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
        set time [expr {($early + $late) / 2.0 - $edge}]
        dict lappend arrivals "$clock $corner" [list $time [get_full_name $pin]]
      }
    }
  }
}

set misses 0
foreach clock $clocks {
  foreach corner {slow fast} {
    if {![dict exists $arrivals "$clock $corner"]} {
      puts "MISS  $clock at $corner reaches no register"
      incr misses
      continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals "$clock $corner"]]
    lassign [lindex $sorted 0] earliest first
    lassign [lindex $sorted end] latest last
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$skew <= $limit ? "pass" : "MISS"}]
    if {$verdict eq "MISS"} {
      incr misses
    }
    puts [format "%-5s %-11s %-5s %5d registers  arrival %.3f to %.3f ns  skew %.3f ns (limit %.3f)" \
      $verdict $clock $corner [llength $sorted] $earliest $latest $skew $limit]
    puts "      earliest $first"
    puts "      latest   $last"
  }
}

# The group clock of the register that drives a macro's first address bit, found back through buffers.
proc bank_port_group {macro} {
  set net [[$macro findITerm A_ADDR\[0\]] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  set clock_pin [$driver findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return {}
  }
  with_output_to_variable text {report_arrival -scene slow [get_pins "[string map {\\ {}} [$driver getName]]/CLK"]}
  return [lsort -unique [regexp -all -inline {group_clk[0-9]+} $text]]
}

# Every macro clock pin must hang on exactly one group's multiplexer tree, that of its bank port. The macros are
# clocked apart from the registers on purpose, so their arrivals are shown and not held to the limit.
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
    continue
  }
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  set groups {}
  set times {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
      if {[string match group_clk* $clock]} {
        lappend groups $clock
      }
      lappend times [format "%s %.3f" $clock [expr {($early + $late) / 2.0 - $edge}]]
    }
  }
  set groups [lsort -unique $groups]
  set port_group [bank_port_group [$block findInst [get_full_name $cell]]]
  set verdict [expr {[llength $groups] == 1 && $groups eq $port_group ? "pass" : "MISS"}]
  if {$verdict eq "MISS"} {
    incr misses
  }
  puts "$verdict  macro [get_full_name $pin] on [expr {[llength $groups] ? $groups : {no group clock}}],\
    its address register on [expr {$port_group ne {} ? $port_group : {no group clock}}], slow: [join $times {, }]"
}

if {$misses > 0} {
  puts "clock skew: $misses misses"
  exit 1
}
puts "clock skew: every group and the core domain within $limit ns"
