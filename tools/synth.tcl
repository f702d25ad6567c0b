# gatesyn script for bfn, run from the repository root by the Makefile

proc read_file_list {path} {
  set channel [open $path r]
  set words {}
  while {[gets $channel line] >= 0} {
    regsub {//.*$|#.*$} $line {} line
    foreach word [regexp -all -inline {\S+} $line] {
      lappend words $word
    }
  }
  close $channel

  set files {}
  set includes {}
  set defines {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {[string match +incdir+* $word]} {
      lappend includes {*}[lrange [split $word +] 2 end]
    } elseif {[string match +define+* $word]} {
      lappend defines {*}[lrange [split $word +] 2 end]
    } elseif {$word eq "-I" || $word eq "-D"} {
      incr i
      lappend [expr {$word eq "-I" ? "includes" : "defines"}] [lindex $words $i]
    } elseif {[string match -I* $word]} {
      lappend includes [string range $word 2 end]
    } elseif {[string match -D* $word]} {
      lappend defines [string range $word 2 end]
    } else {
      lappend files $word
    }
  }
  return [list $files [lsearch -all -inline -not $includes {}] [lsearch -all -inline -not $defines {}]]
}

set_thread_count $env(NUM_CORES)

# libraries
read_lef -tech $env(TECH_LEF)
foreach lib $env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE_CELLS)
set_tie_cells -high $env(TIEHI_CELL_AND_PORT) -low $env(TIELO_CELL_AND_PORT) -per_port

# registers stay as written so that sign-off and equivalence pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
lassign [read_file_list $env(RTL_FILE_LIST)] files includes defines
set options [list -top $env(DESIGN_NAME)]
foreach dir $includes {
  lappend options -include $dir
}
foreach define $defines {
  lappend options -define $define
}
read_rtl {*}$options {*}$files

# both tie cells of each revision bit stay, so that a metal change can move the bit
set_dont_touch [get_cells -hierarchical *u_revision_bit]
# the constraints may source the SDC procedures of the sign-off command
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Synthesis aims inside the core clock by a margin of its own, for what layout adds: scan flops, wires, slews
# and the spread of placement. The margin lives only here, and the written constraints stay as they are.
set_clock_uncertainty -setup [expr {0.2 + $env(SYNTH_MARGIN)}] [get_clocks clk]

# build
file mkdir $env(SYNTH_STAGES_DIR)
synthesize -effort high -stages $env(SYNTH_STAGES_DIR)
report_results
report_cell_usage
report_design_area
report_wns
report_tns

write_netlist $env(SYNTH_NETLIST)
file copy -force $env(SDC_FILE) $env(SYNTH_SDC)
