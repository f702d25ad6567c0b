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

# sign-off's parasitics of this corner
read_spef -corner $corner $::env(VIEW_SPEF)

# timing view of this mode and corner
set block [ord::get_db_block]
set library [$block getName]_$::env(VIEW_MODE)_$corner
set view [file join $::env(VIEW_DIR) $library.lib]
write_timing_model -scene $corner -library_name $library $view

# The writer gives the cell the area of its instances. The chip counts the block by its outline, as the kit's macro
# views do, so the cell takes the die's area.
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
set channel [open $view]
set text [read $channel]
close $channel
if {![regexp -indices {\n\s*cell\s*\(} $text cell]} {
  error "no cell in $view"
}
set head [string range $text 0 [lindex $cell 0]-1]
set body [string range $text [lindex $cell 0] end]
if {![regsub -line {^(\s*area\s*:\s*)[-0-9.eE+]+\s*;} $body "\\1$area;" body]} {
  error "no cell area in $view"
}
set channel [open $view w]
puts -nonewline $channel $head$body
close $channel
puts "$library: cell area set to the die's $area um2"
