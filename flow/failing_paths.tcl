# The worst setup path into each endpoint below PATH_SLACK_MAX (default 0, the failing ones), in one mode at one corner, on sign-off's parasitics: one line
# each with slack, startpoint, endpoint, the start and end clocks and the registers and macros that the path
# passes (path_classes.py sorts them into classes).
set_thread_count $::env(NUM_CORES)
foreach lib $::env(PATH_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATH_DB)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
read_spef $::env(PATH_SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(PATH_TABLE) w]
puts $out "# slack_ns\tstartpoint\tendpoint\tstart_clock\tend_clock\tcells"
set slack_max [expr {[info exists ::env(PATH_SLACK_MAX)] ? $::env(PATH_SLACK_MAX) : 0.0}]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max -unique_paths_to_endpoint] {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock [get_property [get_property $path_end startpoint_clock] full_name]
  set end_clock [get_property [get_property $path_end endpoint_clock] full_name]
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} { continue }
    set inst [get_property $pin full_name]
    regsub {/[^/]*$} $inst {} inst
    if {[lindex $cells end] ne $inst} { lappend cells $inst }
  }
  puts $out [format "%.4f\t%s\t%s\t%s\t%s\t%s" $slack $start $end $start_clock $end_clock [join $cells " "]]
  incr count
}
close $out
puts "endpoints below $slack_max ns: $count"
report_wns -digits 3
report_tns -digits 3
