# worst setup or hold path to and from the given pins, in one mode at one corner, on sign-off's parasitics
set_thread_count $::env(NUM_CORES)
foreach lib $::env(PATH_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATH_DB)
read_sdc $::env(PATH_SDC)
read_spef $::env(PATH_SPEF)
set_propagated_clock [all_clocks]

foreach pin $::env(PATH_ENDPOINTS) {
  report_checks -to [get_pins $pin] -path_delay $::env(PATH_DELAY) -format end -digits 3
}
foreach pin $::env(PATH_STARTPOINTS) {
  report_checks -from [get_pins $pin] -path_delay $::env(PATH_DELAY) -format end -digits 3
}
