# Hold after routing
# Routing takes up to 0.1 ns of hold slack that repair kept after the clock tree. The extracted wires into the
# macros and scan inputs are shorter than their estimates, the macros' clocks arrive later, and the sharper slews
# raise the macros' hold times. Hold is repaired again here, on the extracted design, so that the routed layout
# keeps the same margin at the fast corner.
source [file join [file dirname [info script]] extract_corners.tcl]
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

source [file join [file dirname [info script]] route_repair.tcl]
detailed_route {*}$::all_args

source [file join [file dirname [info script]] extract_corners.tcl]
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
