set_thread_count $::env(NUM_CORES)

# libraries by corner
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(ECO_INPUT_DB)
read_sdc $::env(ECO_INPUT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics of the routed design: the sign-off extraction where it is given, else an extraction here.
source [file join [file dirname [info script]] layer_rc.tcl]
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  source [file join [file dirname [info script]] extract_corners.tcl]
}

# timing before the repair
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# hold repair on the routed design, as the routing stage makes it
remove_fillers
source [file join [file dirname [info script]] route_repair.tcl]

# route, fill and connect the new cells
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_OUTPUT_DB)
write_sdc -no_timestamp $::env(ECO_OUTPUT_SDC)

# timing on the new wires
source [file join [file dirname [info script]] extract_corners.tcl]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
