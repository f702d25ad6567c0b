# Estimates follow sign-off's extraction in two points where the platform's values part from it: cuts take the
# technology LEF's resistance, ten times the platform's, and wire capacitance rises at the slow corner and falls
# at the fast one by the factors of sign-off's extraction corners.
source $::env(PLATFORM_DIR)/setRC.tcl

# cut resistance from the technology LEF, in ohms there and in kilohms here
set channel [open $::env(TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $channel] \n] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}
close $channel

# wire capacitance by corner, from the platform's values
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_values [read $channel]
close $channel
foreach {corner scale} $::env(CORNER_CAPACITANCE_SCALES) {
  foreach {-> layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $platform_values] {
    set_layer_rc -layer $layer -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {-> kind resistance capacitance} [regexp -all -inline -line \
      {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $platform_values] {
    set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
