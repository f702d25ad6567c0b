set_thread_count $::env(COMPARE_THREADS)
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)
if {[llength $spef] != 1 || ![file isfile $spef]} {
  error "no single SPEF file of the $corner corner: '$spef'"
}

# libraries of this corner alone
define_corners $corner
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# the final layout in the view's mode, with sign-off's parasitics of this corner
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef -corner $corner $spef

# Loads of a driver's net, by pin or port name; an unconnected pin has none, and a name that the layout lacks
# counts as loaded.
proc driver_loads {block name} {
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      return -1
    }
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# Sign-off leaves a net without loads unextracted (the unread byte address bits), so only a loaded driver
# without parasitics stops the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set loads [driver_loads [ord::get_db_block] $name]
  if {$loads != 0} {
    error "$name drives loads and has no parasitics in $spef"
  }
}

set table [open $::env(COMPARE_TABLE).new w]
proc ns {seconds} { format %.5f [sta::time_sta_ui $seconds] }

# The port at the head of a clock's tree, which a view names as related pin. A generated clock's path runs
# back through its source latency to the master's port.
proc clock_port {clock path} {
  global clock_ports
  set name [get_name $clock]
  if {![info exists clock_ports($name)]} {
    set head [lindex [$path pins] end]
    if {![$head is_top_level_port]} {
      error "the path of clock $name starts at [get_full_name $head], not at a port"
    }
    set clock_ports($name) [get_full_name $head]
  }
  return $clock_ports($name)
}

# slews at the inputs, loads at the outputs
set data_inputs {}
foreach port [all_inputs] {
  set pin [sta::get_port_pin_error pin $port]
  puts $table [join [list slew [get_full_name $port] [ns [$pin slew rise max]] [ns [$pin slew fall max]]] \t]
  if {![sta::is_clock_src $pin]} {
    lappend data_inputs $port
  }
}
foreach port [all_outputs] {
  puts $table [join [list load [get_full_name $port] [format %.6f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]] \t]
}

# Setup and hold at each input, against each clock, as the views give them: the data delay from the port
# against the capture clock's latency, with the check's own margin and the derates of the mode, but without
# uncertainty. The worst endpoint of each port, clock and data edge counts. Recovery and removal checks count
# as setup and hold.
set unclocked 0
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set worst [dict create]
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
          puts $table [join [list through $name [get_full_name [$end pin]] $edge $side] \t]
          continue
        }
        set clock [$end target_clk]
        if {$clock eq "NULL"} {
          incr unclocked
          continue
        }
        set role [$end check_role]
        if {$role in {setup recovery}} {
          set check setup
        } elseif {$role in {hold removal}} {
          set check hold
        } else {
          error "$name: a $role check at [get_full_name [$end pin]], which no view arc stands for"
        }
        set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set data [expr {[$end data_arrival_time] - [[lindex [$end points] 0] arrival]}]
        set latency [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
        if {$check eq "setup"} {
          set value [expr {$data - $latency + [$end margin]}]
        } else {
          set value [expr {$latency - $data + [$end margin]}]
        }
        set key [list [clock_port $clock [$end target_clk_path]] ${check}_$clock_edge]
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $value [get_full_name [$end pin]]]
        }
      }
      dict for {key found} $worst {
        lassign $found value endpoint
        puts $table [join [list arc $name {*}$key $edge [ns $value] $endpoint] \t]
      }
    }
  }
}
puts $table [join [list unclocked $unclocked] \t]

# The views give clock-to-output delays without the derates, which the chip applies to them as to any cell
# delay, so the outputs are timed with the derates taken off. The latest arrival of each edge stands against
# the view's late arc, the earliest against its early one, each from the clock's edge at the port.
unset_timing_derate
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set worst [dict create]
      foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        if {[[$end startpoint] is_top_level_port]} {
          puts $table [join [list through [get_full_name [$end startpoint]] $name $edge $side] \t]
          continue
        }
        set path [$end path]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock_name mark]} {
          puts $table [join [list unlaunched $name [get_full_name [$end startpoint]] $edge $side] \t]
          continue
        }
        set clock [sta::find_clock $clock_name]
        set launch [expr {$mark eq "^" ? "rise" : "fall"}]
        set value [expr {[$end data_arrival_time] - [$clock time $launch]}]
        set type [expr {$launch eq "rise" ? "rising_edge" : "falling_edge"}]/[expr {$side eq "max" ? "late" : "early"}]
        set key [list [clock_port $clock $path] $type]
        if {![dict exists $worst $key]
            || ($side eq "max" && $value > [lindex [dict get $worst $key] 0])
            || ($side eq "min" && $value < [lindex [dict get $worst $key] 0])} {
          dict set worst $key [list $value [get_full_name [$end startpoint]]]
        }
      }
      dict for {key found} $worst {
        lassign $found value startpoint
        puts $table [join [list arc $name {*}$key $edge [ns $value] $startpoint] \t]
      }
    }
  }
}

puts $table [join [list done $::env(VIEW_MODE) $corner $spef] \t]
close $table
file rename -force $::env(COMPARE_TABLE).new $::env(COMPARE_TABLE)
