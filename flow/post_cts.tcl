# Timing repair runs here, once the tree sets the ports' clock arrival. The flow has dropped SDC_FILE by now,
# so the constraints come from a variable of the project's own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Sign-off wants a buffer between every switching output port and the logic. Setup repair at placement takes
# some of them out again (the scan outputs, where the last flip-flop of a chain sits near its pin), so each output
# gets one of its own here, kept by dont_touch through the later repairs.
set block [ord::get_db_block]

# The spare flip-flops were left free for the tree builder, which now has them as sinks. They are kept from here on.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver ne "" && $loads == 0 && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    set_dont_touch [get_cells [string map {\\ {}} [$driver getName]]]
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$added]
  set port_net [odb::dbNet_create $block port_buffer_net_$added]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells port_buffer_$added]
  incr added
}
utl::info FLW 62 "$added output ports got a buffer of their own"

# Inputs alike: repair can leave an input port wired straight to logic (apb_psel on one layout), so each input
# that does not already drive a single buffer gets one, placed at its pin and kept by dont_touch.
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first_load [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[$first_load getMaster] getName]]} {
    set_dont_touch [get_cells [string map {\\ {}} [$first_load getName]]]
    continue
  }
  # The port keeps its own net, whose name netlists tie to the port, and the loads move behind the buffer.
  set buffer [odb::dbInst_create $block $buffer_master input_buffer_$added]
  set inner_net [odb::dbNet_create $block input_buffer_net_$added]
  $inner_net setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells input_buffer_$added]
  incr added
}
global_connect
utl::info FLW 63 "$added input ports got a buffer of their own"

# setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The scan enable reaches every scan flip-flop and clock gate, so it must arrive through a tree of buffers
# within the fanout limit of the kit. Enables tied to a constant are left out.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set fanout_limit $::env(CTS_CLUSTER_SIZE)
set levels {}
set widest 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    continue
  }
  set net [$enable getNet]
  set driver [driver_of $net]
  if {$driver eq "" || [string match *tie* [[$driver getMaster] getName]]} {
    continue
  }
  set level 0
  while {[regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]]} {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    incr level
    set net [[$driver findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
  }
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
  lappend levels $level
}
set levels [lsort -integer $levels]
utl::info FLW 60 "scan enable reaches [llength $levels] pins through [lindex $levels 0] to [lindex $levels end] buffers,\
  at most $widest loads a net"
if {$widest > $fanout_limit} {
  utl::error FLW 61 "the scan enable drives $widest loads from one net, over the limit of $fanout_limit"
}
