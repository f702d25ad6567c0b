set views $::env(HANDOFF_DIR)
set misses 0
proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}

proc finish {} {
  global misses
  if {$misses > 0} {
    puts "HANDOFF CHECK FAIL: $misses misses"
    exit 1
  }
  puts "HANDOFF CHECK PASS"
}

# every view present and not empty
foreach name $::env(HANDOFF_VIEWS) {
  set path [file join $views $name]
  if {![file exists $path]} {
    miss "$name is missing"
  } elseif {[file size $path] == 0} {
    miss "$name is empty"
  }
}
if {$misses > 0} {
  finish
}

# the final layout, from its DEF
set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_lef $::env(TECH_LEF)
foreach lef [list $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]

# each pin of the layout: use, direction, number of shapes, layers
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
  set layers [lsort -unique [lmap bpin [$bterm getBPins] {
    lindex [lmap box [$bpin getBoxes] {[$box getTechLayer] getName}] 0
  }]]
  dict set layout_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [llength [$bterm getBPins]] $layers]
}

# abstract: outline and pins of the DEF, supplies on TopMetal1 alone, nothing on TopMetal2
read_lef [file join $views $design.lef]
set master [[ord::get_db] findMaster $design]
set footprint [expr {double([$die dx]) * [$die dy] / $microns / $microns}]
if {$master eq "NULL"} {
  miss "$design.lef holds no macro $design"
} else {
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    miss "$design.lef size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
  }
  set footprint [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  set abstract_pins [dict create]
  foreach mterm [$master getMTerms] {
    set layers [lsort -unique [lmap mpin [$mterm getMPins] {
      lindex [lmap box [$mpin getGeometry] {[$box getTechLayer] getName}] 0
    }]]
    dict set abstract_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [llength [$mterm getMPins]] $layers]
  }
  foreach name [dict keys $layout_pins] {
    if {![dict exists $abstract_pins $name]} {
      miss "$design.lef lacks pin $name"
    } elseif {[dict get $abstract_pins $name] ne [dict get $layout_pins $name]} {
      miss "$design.lef pin $name is [dict get $abstract_pins $name], the DEF has [dict get $layout_pins $name]"
    }
  }
  foreach name [dict keys $abstract_pins] {
    if {![dict exists $layout_pins $name]} {
      miss "$design.lef has pin $name, which the DEF lacks"
    }
  }
  foreach name {VDD VSS} {
    if {![dict exists $abstract_pins $name] || [lindex [dict get $abstract_pins $name] 3] ne "TopMetal1"} {
      miss "$design.lef supply $name is not on TopMetal1 alone"
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
      miss "$design.lef blocks TopMetal2, which belongs to the chip"
      break
    }
  }
  puts "abstract: [expr {[$master getWidth] / double($microns)}] x [expr {[$master getHeight] / double($microns)}] um, [dict size $abstract_pins] pins"
}

# scan description: chain headers against their lengths, ports and registers of the layout
set channel [open [file join $views scan_chains.txt]]
set chains [dict create]
set chain_registers [dict create]
set chain -1
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) group \d+ scan_in (\S+) scan_out (\S+) length (\d+)$} $line -> chain scan_in scan_out length]} {
    dict set chains $chain [list $scan_in $scan_out $length]
    dict set chain_registers $chain {}
  } elseif {$chain >= 0 && [regexp {^  (\S+)$} $line -> register]} {
    dict lappend chain_registers $chain $register
  }
}
close $channel
dict for {chain ends} $chains {
  lassign $ends scan_in scan_out length
  set registers [dict get $chain_registers $chain]
  if {[llength $registers] != $length} {
    miss "scan_chains.txt chain $chain lists [llength $registers] registers for a length of $length"
  }
  foreach port [list $scan_in $scan_out] {
    if {![dict exists $layout_pins $port]} {
      miss "scan_chains.txt chain $chain port $port is no pin of the layout"
    }
  }
  set absent [lmap register $registers {
    if {[$block findInst $register] ne "NULL"} continue
    set register
  }]
  if {[llength $absent] > 0} {
    miss "scan_chains.txt chain $chain lists [llength $absent] registers that the layout lacks, such as [lindex $absent 0]"
  }
}
if {[dict size $chains] != $::env(SCAN_CHAIN_COUNT)} {
  miss "scan_chains.txt describes [dict size $chains] chains of $::env(SCAN_CHAIN_COUNT)"
}
puts "scan_chains.txt: [dict size $chains] chains of [tcl::mathop::+ {*}[lmap registers [dict values $chain_registers] {llength $registers}]] registers"

# spare list: every spare cell of the layout, with its kind and place
set channel [open [file join $views spare_cells.txt]]
set listed 0
set used 0
foreach line [split [read $channel] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name kind x y orient clock state
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss "spare_cells.txt lists $name, which the layout lacks"
    continue
  }
  lassign [$inst getLocation] layout_x layout_y
  if {[[$inst getMaster] getName] ne $kind || abs($layout_x - round($x * $microns)) > 1 || abs($layout_y - round($y * $microns)) > 1} {
    miss "spare_cells.txt gives $name as $kind at $x $y, the layout as [[$inst getMaster] getName] at\
      [expr {$layout_x / double($microns)}] [expr {$layout_y / double($microns)}]"
  }
  set layout_state free
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set layout_state used
    }
  }
  if {$state ne $layout_state} {
    miss "spare_cells.txt gives $name as $state, the layout has it $layout_state"
  }
  if {$layout_state eq "used"} {
    incr used
  }
  incr listed
}
close $channel
set spares [llength [lsearch -all -inline -not [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] spare_*] spare_*_tie_*]]
if {$listed != $spares} {
  miss "spare_cells.txt lists $listed spare cells, the layout holds $spares"
}
puts "spare_cells.txt: $listed spare cells, $used of them used"

# timing views: each read back, at its corner's voltage, with the area and signal ports of the abstract
proc nominal_voltage {path} {
  set channel [open $path]
  set header [read $channel 20000]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage]} {
    return none
  }
  return $voltage
}

# Times that must fall from each corner to the next faster one, read from the text of a view because a library cell
# has no delay to query without a design around it: the largest clock-to-output delay of each output and clock at the
# smallest load, and the minimum period of each clock.
proc corner_times {path} {
  set times [dict create]
  set channel [open $path]
  set pin ""
  set related ""
  set kind ""
  set table 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin] || [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set related ""
      set kind ""
      set table 0
      continue
    }
    regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
    regexp {^\s*timing_type\s*:\s*"?([^";]+)"?\s*;} $line -> kind
    if {[regexp {^\s*(cell_rise|rise_constraint)\s*\(} $line]} {
      set table 1
    } elseif {$table && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> time]} {
      set table 0
      switch $kind {
        rising_edge {set key [list $pin clock-to-output from $related]}
        minimum_period {set key [list $pin minimum period]}
        default continue
      }
      if {![dict exists $times $key] || $time > [dict get $times $key]} {
        dict set times $key $time
      }
    }
  }
  close $channel
  return $times
}

set signal_ports [lsort [lmap name [dict keys $layout_pins] {
  if {[lindex [dict get $layout_pins $name] 0] in {POWER GROUND}} continue
  set name
}]]
set scan_clock $::env(SCAN_CLOCK_PORT)

# Each corner takes three views of one cell, one a mode, and maps the arcs of the later ones onto the first. Every arc
# that one mode has and another lacks would then be reported, though no design is timed with them here.
suppress_message STA 1111
foreach mode $::env(VIEW_MODES) {
  set scan_mode [expr {$mode in $::env(SCAN_VIEW_MODES)}]
  set mode_times [dict create]
  foreach corner $corners {
    set library ${design}_${mode}_$corner
    set name $library.lib
    set path [file join $views $name]
    if {[catch {read_liberty -corner $corner $path} error]} {
      miss "$name is not read: $error"
      continue
    }
    set voltage [nominal_voltage $path]
    set corner_voltage [nominal_voltage [lindex $::env(LIB_FILES_$corner) 0]]
    if {$voltage != $corner_voltage} {
      miss "$name is at $voltage V, the $corner corner at $corner_voltage V"
    }
    set cell [get_lib_cells -quiet $library/$design]
    if {[llength $cell] != 1} {
      miss "$name holds no cell $design in a library $library"
      continue
    }

    # area and pins against the abstract
    set area [get_property $cell area]
    if {abs($area - $footprint) > 1.0} {
      miss "$name gives an area of $area um2, the abstract $footprint um2"
    }
    set ports [dict create]
    foreach port [get_lib_pins -of_objects $cell] {
      if {[$port is_bus]} continue
      dict set ports [get_name $port] [get_property $port direction]
    }
    set lacking [lmap port $signal_ports {if {[dict exists $ports $port]} continue; set port}]
    if {[llength $lacking] > 0} {
      miss "$name lacks [llength $lacking] ports, such as [lrange $lacking 0 2]"
    }
    set extra [lmap port [dict keys $ports] {if {$port in $signal_ports} continue; set port}]
    if {[llength $extra] > 0} {
      miss "$name has [llength $extra] ports that the layout lacks, such as [lrange $extra 0 2]"
    }
    set turned [lmap port $signal_ports {
      if {![dict exists $ports $port]} continue
      set layout [string tolower [lindex [dict get $layout_pins $port] 1]]
      if {[dict get $ports $port] eq $layout} continue
      list $port [dict get $ports $port] $layout
    }]
    if {[llength $turned] > 0} {
      miss "$name has [llength $turned] ports whose direction differs from the layout, such as [lindex $turned 0]"
    }

    # arcs: the edges of every arc set, by its from pin, to pin and role
    set arcs [dict create]
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      if {$from eq "NULL"} continue
      set edges [lsort -unique [lmap arc [$arc_set timing_arcs] {$arc from_edge_name}]]
      dict set arcs [list [$from name] [[$arc_set to] name] [$arc_set role]] $edges
    }

    # The test modes clock every chain from the scan clock, through the group clocks, so each chain's ports must
    # carry checks and a clock-to-output arc on its rising edge. In capture, scan enable is timed like a scan input.
    if {$scan_mode} {
      set unchecked {}
      dict for {chain ends} $chains {
        lassign $ends scan_in scan_out
        set inputs [list $scan_in]
        if {$mode eq "capture"} {
          lappend inputs scan_en
        }
        set wanted [list [list $scan_out "Reg Clk to Q"]]
        foreach input $inputs {
          lappend wanted [list $input setup] [list $input hold]
        }
        foreach pair $wanted {
          lassign $pair port role
          set key [list $scan_clock $port $role]
          if {![dict exists $arcs $key] || [dict get $arcs $key] ne "rise"} {
            lappend unchecked "$port $role"
          }
        }
      }
      set unchecked [lsort -unique $unchecked]
      if {[llength $unchecked] > 0} {
        miss "$name lacks [llength $unchecked] scan arcs from the rising edge of $scan_clock, such as [join [lrange $unchecked 0 1] {, }]"
      } else {
        puts "$name: setup, hold and clock-to-output arcs from $scan_clock on all [dict size $chains] chains"
      }
    }

    dict set mode_times $corner [corner_times $path]
    puts "$name: $voltage V, area $area um2, [dict size $ports] ports, [dict size $arcs] arc sets"
  }

  # With several corners loaded, the writer gives a fast view times of the slow corner, so each time must fall from
  # each corner to the next faster one (VIEW_CORNERS go from the slowest to the fastest).
  if {[dict size $mode_times] != [llength $corners]} {
    continue
  }
  set slower [lindex $corners 0]
  set count [dict size [dict get $mode_times $slower]]
  if {$count == 0} {
    miss "${design}_${mode}_$slower.lib: no clock-to-output delay or minimum period is read"
    continue
  }
  set ordered 1
  foreach faster [lrange $corners 1 end] {
    set out_of_order {}
    dict for {key time} [dict get $mode_times $slower] {
      if {![dict exists $mode_times $faster $key]} {
        lappend out_of_order "[join $key] (none at $faster)"
      } elseif {[dict get $mode_times $faster $key] >= $time} {
        lappend out_of_order "[join $key] ([dict get $mode_times $faster $key] ns at $faster, $time ns at $slower)"
      }
    }
    if {[llength $out_of_order] > 0} {
      miss "${design}_${mode}: [llength $out_of_order] of $count times at $faster not below $slower, such as [lindex $out_of_order 0]"
      set ordered 0
    }
    set slower $faster
  }
  if {$ordered} {
    puts "${design}_${mode}: $count clock-to-output delays and minimum periods fall from [lindex $corners 0] to [lindex $corners end]"
  }
}

# Loads of a driver's net, by pin or port name; an unconnected pin has none, and a name that the layout lacks
# counts as loaded.
proc driver_loads {block name} {
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      return -1
    }
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# parasitics: each corner's capacitance scale, read back with every driver annotated
foreach corner $corners {
  set name ${design}_$corner.spef
  set path [file join $views $name]
  set channel [open $path]
  set header [read $channel 2000]
  close $channel
  set scale [dict get $::env(VIEW_CAPACITANCE_SCALES) $corner]
  if {![regexp -line {^\*C_UNIT (\S+) PF$} $header -> unit] || $unit != $scale} {
    miss "$name does not give the $corner corner's capacitance unit of $scale PF"
  }
  if {[catch {read_spef -name $corner -corner $corner $path} error]} {
    miss "$name is not read: $error"
    continue
  }
  # Sign-off extracts no net without loads (the unread byte address bits), so only loaded drivers count.
  with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    miss "$name: no annotation count ($text)"
    continue
  }
  set loaded {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} {
      continue
    }
    set loads [driver_loads [ord::get_db_block] $driver]
    if {$loads != 0} {
      lappend loaded $driver
    }
  }
  if {$partial > 0 || [llength $loaded] > 0} {
    miss "$name leaves [llength $loaded] loaded drivers unannotated, such as [lindex $loaded 0], and $partial in part"
  } else {
    puts "$name: capacitance unit $scale PF, every loaded driver annotated ($unannotated without loads)"
  }
}

# netlist
set channel [open [file join $views $design.v]]
set netlist [read $channel]
close $channel
if {![regexp -line "^module $design\[ (\]" $netlist]} {
  miss "$design.v holds no module $design"
}

finish
