# spare cell list of the final layout: name, kind, lower-left corner in um, orientation, clock net of a flip-flop,
# and whether a fix has put it into service
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $::env(SPARE_LIST) w]
puts $channel "# spare cells of the final layout, written by flow/write_spares.tcl"
puts $channel "# name kind x_um y_um orientation clock state"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock -
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set clock [[$clock_pin getNet] getName]
  }
  set state free
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set state used
    }
  }
  puts $channel [format "%-24s %-16s %9.3f %9.3f %-4s %-24s %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient] $clock $state]
  incr count
}
close $channel
if {$count == 0} {
  utl::error FLW 86 "the final layout holds no spare cells"
}
utl::info FLW 87 "$count spare cells written to $::env(SPARE_LIST)"
