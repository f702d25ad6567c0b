# slow corner alone, in capture, where the enable switches
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set ::env(CORNER_CAPACITANCE_SCALES) [list slow [dict get $::env(CORNER_CAPACITANCE_SCALES) slow]]
source [file join [file dirname [info script]] extract_corners.tcl]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# every net from a test enable up through buffers and inverters to the first other cell, grouped by its driver:
# a level of the tree, or the kind of any other cell
set block [ord::get_db_block]
set nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(sdf|slgcp)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && ![dict exists $nets [$net getId]]} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *tie* [[$driver getMaster] getName]]} {
      break
    }
    if {[regexp {^scan_enable_buffer_([0-9]+)_} [$driver getName] -> level]} {
      set kind "level $level [[$driver getMaster] getName]"
    } else {
      set kind "other [[$driver getMaster] getName]"
    }
    dict set nets [$net getId] [list $net $kind]
    if {![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

set groups [dict create]
dict for {id entry} $nets {
  lassign $entry net kind
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set slew [get_property [get_pins [pin_name $iterm]] slew_max]
    if {![dict exists $groups $kind]} {
      dict set groups $kind [list 0 0 0.0 ""]
    }
    lassign [dict get $groups $kind] count most worst where
    if {$slew > $worst} {
      set worst $slew
      set where [pin_name $iterm]
    }
    dict set groups $kind [list $count $most $worst $where]
  }
  lassign [dict get $groups $kind] count most worst where
  dict set groups $kind [list [expr {$count + 1}] [expr {max($most, $loads)}] $worst $where]
}
puts [format "%-24s %6s %9s %9s  %s" driver nets "most pins" "slew ns" "worst pin"]
foreach kind [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $groups $kind] count most worst where
  puts [format "%-24s %6d %9d %9.3f  %s" $kind $count $most $worst $where]
}

# capture setup at the clock gates' test enables
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] -filter "name == SCE"] \
  -format end -group_path_count 3 -digits 3
