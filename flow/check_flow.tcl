foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set misses 0

proc result {ok text} {
  global misses
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
}

# constraints that match nothing
# Each object query of the SDC is wrapped so that an empty match counts as a miss, where reading the SDC would
# only warn.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [original_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
source $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename original_$command $command
}
foreach query $::empty_queries {
  puts "      matches nothing: $query"
}
result [expr {[llength $::empty_queries] == 0}] "[llength $::empty_queries] queries of the SDC match nothing"

# unconstrained endpoints
with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
set unconstrained [lsearch -all -inline -regexp [split $report "\n"] {\S}]
foreach line [lrange $unconstrained 0 20] {
  puts "      $line"
}
result [expr {[llength $unconstrained] == 0}] "unconstrained endpoints: [llength $unconstrained] report lines"

# placement, macros included
result [expr {![catch { check_placement -verbose } message]}] "placement is legal [string range $message 0 200]"

# supplies
foreach net {VDD VSS} {
  set failed [catch { with_output_to_variable report { check_power_grid -net $net } } message]
  result [expr {!$failed}] "$net reaches every supply pin [string range $message 0 200]"
}

if {$misses} {
  puts "FLOW CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOW CHECK PASS"
