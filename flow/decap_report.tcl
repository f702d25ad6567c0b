# decoupling cells of the final layout against the sites that fill covers
read_db $::env(DECAP_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
array set capacitance_ff $::env(DECAP_CAPACITANCE_FF)
set fill_area 0.0
set decap_area 0.0
set decap_ff 0.0
array set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    continue
  }
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set fill_area [expr {$fill_area + $area}]
  incr counts($name)
  if {[info exists capacitance_ff($name)]} {
    set decap_area [expr {$decap_area + $area}]
    set decap_ff [expr {$decap_ff + $capacitance_ff($name)}]
  }
}
foreach name [lsort [array names counts]] {
  puts [format "%-16s %7d" $name $counts($name)]
}
if {$decap_area == 0} {
  puts "DECAP REPORT FAIL: no decoupling cell in the layout"
  exit 1
}
puts [format "filled %.0f um2, decoupling %.0f um2 (%.1f%%), %.2f nF" $fill_area $decap_area \
  [expr {100 * $decap_area / $fill_area}] [expr {$decap_ff / 1e6}]]
