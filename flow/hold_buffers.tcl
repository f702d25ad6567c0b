read_db $::env(CHECK_DB)

# Timing repair names each buffer that it adds for hold after its purpose (hold1, hold2 and so on), whatever the
# cell, so the name alone tells them from the buffers that setup, slew and the clock tree add.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}

if {$cell_area == 0.0} {
  puts "MISS  no standard cells in $::env(CHECK_DB)"
  exit 1
}
set share [expr {$hold_area / $cell_area}]
set limit $::env(HOLD_BUFFER_LIMIT)
puts [format "hold buffers %d, %.0f um2 of %.0f um2 cell area" $hold_count $hold_area $cell_area]
dict for {name count} $hold_masters {
  puts [format "  %-24s %6d" $name $count]
}
if {$share > $limit} {
  puts [format "MISS  hold buffer area %.2f%% of cell area, over the limit of %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  exit 1
}
puts [format "pass  hold buffer area %.2f%% of cell area, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
