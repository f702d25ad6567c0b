set_thread_count $::env(NUM_CORES)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set block [ord::get_db_block]
source [file join [file dirname [info script]] extract_corners.tcl]

# the worst endpoints, then the worst path in full
set corner [expr {$::env(REPORT_DELAY) eq "max" ? "slow" : "fast"}]
report_checks -corner $corner -path_delay $::env(REPORT_DELAY) -group_path_count $::env(REPORT_COUNT) -endpoint_path_count 1 -format end
report_checks -corner $corner -path_delay $::env(REPORT_DELAY) -fields {slew cap fanout} -digits 3
