set_thread_count $::env(NUM_CORES)

# libraries of this corner alone
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# the constraints propagate every clock once the tree is built
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# parasitics of this corner, kept as its SPEF
set ::env(CORNER_CAPACITANCE_SCALES) [list $corner [dict get $::env(VIEW_CAPACITANCE_SCALES) $corner]]
set ::env(SPEF_DIR) $::env(VIEW_DIR)
source [file join [file dirname [info script]] extract_corners.tcl]

# timing view
set design [[ord::get_db_block] getName]
write_timing_model -scene $corner -library_name ${design}_$corner [file join $::env(VIEW_DIR) ${design}_$corner.lib]
