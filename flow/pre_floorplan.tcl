# Both tie cells of each revision bit are kept from here on, the open one too, so that a metal change can move
# the bit. Dead-logic removal and the tie repair of the floorplan would take them out or replace them.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[string match $::env(REVISION_CELLS) [$inst getName]]} {
    set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
    incr kept
  }
}
if {$kept != 16} {
  utl::error FLW 85 "$kept revision cells match $::env(REVISION_CELLS), expected 16"
}
