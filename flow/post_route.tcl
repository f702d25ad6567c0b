# Slew, load and hold after routing
# Routing takes up to 0.1 ns of hold slack that repair kept after the clock tree. The extracted wires into the
# macros and scan inputs are shorter than their estimates, the macros' clocks arrive later, and the sharper slews
# raise the macros' hold times. Hold is repaired again here, on the extracted design, so that the routed layout
# keeps the same margin at the fast corner.
source [file join [file dirname [info script]] extract_corners.tcl]
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

set ::route_repair_hold 1
source [file join [file dirname [info script]] route_repair.tcl]
detailed_route {*}$::all_args
source [file join [file dirname [info script]] extract_corners.tcl]

# Rerouting the repaired nets moves other wires too, and a trial layout of release 2.0 ended with a macro address pin
# 0.12 ns over its limit after the repair. A second round mends slew and load alone.
with_output_to_variable violations { report_check_types -max_slew -max_capacitance -violators }
set violation_count [regexp -all -line {\(VIOLATED\)\s*$} $violations]
utl::info FLW 72 "$violation_count slew and load violations after the repair"
if {$violation_count > 0} {
  puts $violations
  set ::route_repair_hold 0
  source [file join [file dirname [info script]] route_repair.tcl]
  detailed_route {*}$::all_args
  source [file join [file dirname [info script]] extract_corners.tcl]
}
with_output_to_variable violations { report_check_types -max_slew -max_capacitance -violators }
set ::route_repair_pins [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $violations]
set ::route_repair_pins [lmap {line name} $::route_repair_pins { set name }]
set ::route_repair_pins [lsort -unique [lmap name $::route_repair_pins {
  if {[[[[sta::sta_to_db_pin [get_pins $name]] getInst] getMaster] isBlock]} { set name } else { continue }
}]]
utl::info FLW 74 "[llength $::route_repair_pins] macro pins over their limit after the second round"
if {[llength $::route_repair_pins] > 0} {
  set ::route_repair_hold 0
  source [file join [file dirname [info script]] route_repair.tcl]
  detailed_route {*}$::all_args
  source [file join [file dirname [info script]] extract_corners.tcl]
}
unset ::route_repair_pins

# A setup round
# The routed wires can cost a path more than their estimate: a tall layout ended its routing at -0.051 ns at
# 6.667 ns, on a butterfly path whose two long nets cross a row of banks. The extracted design takes one setup
# round when setup is missed, aiming at the routed setup margin, ahead of the last hold rounds. Aimed at zero, the
# round left +0.015 ns.
set setup_paths [find_timing_paths -path_delay max -group_path_count 1]
set setup_slack [tcl::mathfunc::min {*}[lmap path $setup_paths { get_property $path slack }]]
utl::info FLW 76 "worst setup slack [format %.3f $setup_slack] ns after the slew and load rounds"
if {$setup_slack < 0.0} {
  set ::route_repair_hold 0
  set ::route_repair_setup 1
  source [file join [file dirname [info script]] route_repair.tcl]
  set ::route_repair_setup 0
  detailed_route {*}$::all_args
  source [file join [file dirname [info script]] extract_corners.tcl]
}

# Last hold rounds
# The hold repair above estimates the wires of the nets that it changes. On a tall layout the routed wires gave
# sharper slews at a bank's write data pins, whose hold time grows with the slew, and a pin read -0.142 ns after
# the repair. The extracted design takes up to three more hold rounds while hold is missed, since each round's
# rerouting can again leave a pin short, though by less (-0.101 ns after the first).
for {set round 1} {$round <= 3} {incr round} {
  set hold_paths [find_timing_paths -path_delay min -group_path_count 1]
  set hold_slack [tcl::mathfunc::min {*}[lmap path $hold_paths { get_property $path slack }]]
  utl::info FLW 75 "worst hold slack [format %.3f $hold_slack] ns before hold round $round"
  if {$hold_slack >= 0.0} {
    break
  }
  set ::route_repair_hold 1
  source [file join [file dirname [info script]] route_repair.tcl]
  detailed_route {*}$::all_args
  source [file join [file dirname [info script]] extract_corners.tcl]
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
