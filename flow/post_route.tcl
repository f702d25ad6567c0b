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
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
