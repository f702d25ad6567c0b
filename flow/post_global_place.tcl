# read-data registers at the macros' pin edges, where the outline asks for it, ahead of the chains, which are
# stitched by location
if {$::env(PIN_EDGE_REGISTERS)} {
  source [file join [file dirname [info script]] pin_edge_registers.tcl]
}

# scan chains, then the spare cells, which join no chain
source [file join [file dirname [info script]] scan_stitch.tcl]

# The open cell of each revision pair stands beside the one in use, so that a metal change can reach it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match $::env(REVISION_CELLS) [$inst getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
  if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2} {
    continue
  }
  regsub {u_(high|low)$} [$inst getName] {} prefix
  foreach twin [list ${prefix}u_high ${prefix}u_low] {
    set other [$block findInst $twin]
    if {$other ne "NULL" && $other ne $inst} {
      lassign [$inst getLocation] x y
      $other setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
      $other setPlacementStatus PLACED
    }
  }
}

source [file join [file dirname [info script]] spare_cells.tcl]

source [file join [file dirname [info script]] scan_enable_tree.tcl]
