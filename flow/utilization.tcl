read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(CHECK_STAGE)

# The synthesized netlist has no floorplan yet, so its core is the one that the flow sets.
set core [$block getCoreArea]
if {[$core dx] > 0} {
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
} else {
  lassign $::env(CORE_AREA) lower_x lower_y upper_x upper_y
  set core_area [expr {($upper_x - $lower_x) * double($upper_y - $lower_y)}]
}

# cells and macros over the core, without filler
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set line [format "%-12s %6d cells  %9.0f um2 cells  %9.0f um2 macros  utilization %5.1f%%" \
  $stage $cells $cell_area $macro_area [expr {100 * $utilization}]]

# The outline is sized for the starting utilization, that of the synthesized netlist. Later stages add scan,
# repair and clock cells, and are reported against it.
if {$stage ne $::env(UTILIZATION_START_STAGE)} {
  puts "      $line"
  exit 0
}
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
if {abs($utilization - $target) > $tolerance} {
  puts [format "MISS  %s, not within %.0f points of %.0f%%" $line [expr {100 * $tolerance}] [expr {100 * $target}]]
  exit 1
}
puts [format "pass  %s, within %.0f points of %.0f%%" $line [expr {100 * $tolerance}] [expr {100 * $target}]]
