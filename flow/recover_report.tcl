set_thread_count $::env(NUM_CORES)

set corners {slow fast}
if {$::env(REPORT_POWER)} {
  lappend corners typ
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set block [ord::get_db_block]
source [file join [file dirname [info script]] extract_corners.tcl]

set figures [open $::env(REPORT_FIGURES) w]
proc figure {name value} {
  puts $::figures "$name $value"
  puts "$name $value"
}

proc worst_slack {corner path_delay} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $path_delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [format %.3f $worst]
}

set prefix $::env(REPORT_PREFIX)
figure ${prefix}_setup_slow_ns [worst_slack slow max]
figure ${prefix}_hold_fast_ns [worst_slack fast min]

if {$::env(REPORT_POWER)} {
  # cell area without fill, decoupling, taps and macros
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" || [lsearch -exact $::env(FILL_CELLS) [$master getName]] >= 0} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set units [$block getDbUnitsPerMicron]
  figure cell_area_um2 [format %.0f [expr {$area / $units / $units}]]

  # Every input toggles at the stated rate and the timer carries the activity through the logic. This compares two
  # layouts at one activity, and the workload's own power is left to sign-off.
  set_power_activity -input -activity $::env(RECOVER_ACTIVITY) -duty 0.5
  with_output_to_variable power_text { report_power -corner typ }
  puts $power_text
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
    utl::error FLW 140 "report_power gave no total"
  }
  figure typ_internal_mw [format %.3f [expr {1e3 * $internal}]]
  figure typ_switching_mw [format %.3f [expr {1e3 * $switching}]]
  figure typ_leakage_uw [format %.3f [expr {1e6 * $leakage}]]
  figure typ_total_mw [format %.3f [expr {1e3 * $total}]]
}

if {[info exists ::env(REPORT_DRC)]} {
  set count 0
  set channel [open $::env(REPORT_DRC)]
  while {[gets $channel line] >= 0} {
    if {[string match "*violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  figure router_drc $count
}
close $figures

# worst slacks at each cell's outputs, for the power recovery, and whether a clock reaches a pin of the cell
if {[info exists ::env(REPORT_SLACKS)]} {
  set channel [open $::env(REPORT_SLACKS) w]
  foreach cell [get_cells *] {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      foreach {kind property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && $slack < [set $kind]} {
          set $kind $slack
        }
      }
    }
    set clock 0
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        set clock 1
        break
      }
    }
    puts $channel [list [get_full_name $cell] $setup $hold $clock]
  }
  close $channel
}
