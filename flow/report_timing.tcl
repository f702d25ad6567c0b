# setup at the slow corner alone, with wires estimated from placement
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 1 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
