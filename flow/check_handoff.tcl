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

# each pin of the layout: use, number of shapes, layers
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
  set layers [lsort -unique [lmap bpin [$bterm getBPins] {
    lindex [lmap box [$bpin getBoxes] {[$box getTechLayer] getName}] 0
  }]]
  dict set layout_pins [$bterm getName] [list [$bterm getSigType] [llength [$bterm getBPins]] $layers]
}

# abstract: outline and pins of the DEF, supplies on TopMetal1 alone, nothing on TopMetal2
read_lef [file join $views $design.lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  miss "$design.lef holds no macro $design"
} else {
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    miss "$design.lef size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
  }
  set abstract_pins [dict create]
  foreach mterm [$master getMTerms] {
    set layers [lsort -unique [lmap mpin [$mterm getMPins] {
      lindex [lmap box [$mpin getGeometry] {[$box getTechLayer] getName}] 0
    }]]
    dict set abstract_pins [$mterm getName] [list [$mterm getSigType] [llength [$mterm getMPins]] $layers]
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
    if {![dict exists $abstract_pins $name] || [lindex [dict get $abstract_pins $name] 2] ne "TopMetal1"} {
      miss "$design.lef supply $name is not on TopMetal1 alone"
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
      miss "$design.lef blocks TopMetal2, which belongs to the chip"
      break
    }
  }
  puts "abstract: [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [dict size $abstract_pins] pins"
}

# timing views: each read back, at its corner's voltage, with every signal port of the block
proc nominal_voltage {path} {
  set channel [open $path]
  set header [read $channel 20000]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage]} {
    return none
  }
  return $voltage
}
set signal_ports [lsort [lmap name [dict keys $layout_pins] {
  if {[lindex [dict get $layout_pins $name] 0] in {POWER GROUND}} continue
  set name
}]]
foreach corner $corners {
  set name ${design}_$corner.lib
  if {[catch {read_liberty -corner $corner [file join $views $name]} error]} {
    miss "$name is not read: $error"
    continue
  }
  set voltage [nominal_voltage [file join $views $name]]
  set corner_voltage [nominal_voltage [lindex $::env(LIB_FILES_$corner) 0]]
  if {$voltage != $corner_voltage} {
    miss "$name is at $voltage V, the $corner corner at $corner_voltage V"
  }
  set cells [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cells] != 1} {
    miss "$name holds no cell $design"
    continue
  }
  set ports [lsort [lmap port [get_lib_pins -of_objects $cells] {get_name $port}]]
  set lacking [lmap port $signal_ports {if {$port in $ports} continue; set port}]
  if {[llength $lacking] > 0} {
    miss "$name lacks [llength $lacking] ports, such as [lrange $lacking 0 2]"
  }
  puts "$name: $voltage V, [llength $ports] ports"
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
  with_output_to_variable text [list report_parasitic_annotation -name $corner]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    miss "$name: no annotation count ($text)"
  } elseif {$unannotated > 0 || $partial > 0} {
    miss "$name leaves $unannotated drivers unannotated and $partial in part"
  } else {
    puts "$name: capacitance unit $scale PF, every driver annotated"
  }
}

# netlist and scan description
set channel [open [file join $views $design.v]]
set netlist [read $channel]
close $channel
if {![regexp -line "^module $design\[ (\]" $netlist]} {
  miss "$design.v holds no module $design"
}
set channel [open [file join $views scan_chains.txt]]
set chains 0
set registers 0
set length 0
foreach line [split [read $channel] \n] {
  if {[regexp {^chain \d+ .* length (\d+)$} $line -> next_length]} {
    if {$registers != $length} {
      miss "scan_chains.txt chain [expr {$chains - 1}] lists $registers registers for a length of $length"
    }
    incr chains
    set length $next_length
    set registers 0
  } elseif {[regexp {^  \S} $line]} {
    incr registers
  }
}
close $channel
if {$registers != $length} {
  miss "scan_chains.txt chain [expr {$chains - 1}] lists $registers registers for a length of $length"
}
if {$chains != $::env(SCAN_CHAIN_COUNT)} {
  miss "scan_chains.txt describes $chains chains of $::env(SCAN_CHAIN_COUNT)"
}
puts "scan_chains.txt: $chains chains"

finish
