set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]

proc to_dbu {microns} {
  upvar 1 dbu dbu grid grid
  return [expr {int(round($microns * $dbu / $grid)) * $grid}]
}

# rows and sites give the placement grid
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

proc snap {value origin step direction} {
  set steps [expr {double($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  return [expr {$origin + int($steps) * $step}]
}

# macros by master and instance name
set banks [dict create]
set weights [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [regexp {buffer([0-2])_bank([0-3])} $name -> buffer bank]} {
    dict set banks $buffer,$bank $inst
  } elseif {[$master getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist" && [regexp {weight_mem([01])} $name -> index]} {
    dict set weights $index $inst
  } else {
    utl::error FLW 1 "macro $name ([$master getName]) has no place in the floorplan"
  }
}
if {[dict size $banks] != 12 || [dict size $weights] != 2} {
  utl::error FLW 2 "found [dict size $banks] buffer banks and [dict size $weights] weight macros, expected 12 and 2"
}

set bank_master [[dict get $banks 0,0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set weight_master [[dict get $weights 0] getMaster]
set weight_width [$weight_master getWidth]
set weight_height [$weight_master getHeight]

# Channel heights are scaled together so that six rows of banks and three channels fill the core height.
set channel_heights [lmap height $::env(CHANNEL_HEIGHTS) {to_dbu $height}]
set free_height [expr {$core_uy - $core_ly - 6 * $bank_height}]
set scale [expr {double($free_height) / [tcl::mathop::+ {*}$channel_heights]}]
lassign [lmap height $channel_heights {expr {$height * $scale}}] channel_1 channel_2 channel_3

# rows from the south edge: each pair faces its channel, and pairs sit back to back
set pair_3_lower $core_ly
set pair_3_upper [snap [expr {$pair_3_lower + $bank_height + $channel_3}] $core_ly $row_height down]
set pair_2_lower [snap [expr {$pair_3_upper + $bank_height}] $core_ly $row_height up]
set pair_2_upper [snap [expr {$pair_2_lower + $bank_height + $channel_2}] $core_ly $row_height down]
set pair_1_lower [snap [expr {$pair_2_upper + $bank_height}] $core_ly $row_height up]
set pair_1_upper [snap [expr {$core_uy - $bank_height}] $core_ly $row_height down]
if {$pair_1_upper - $pair_1_lower - $bank_height < $channel_1 * 0.9} {
  utl::error FLW 3 "channel 1 is [expr {($pair_1_upper - $pair_1_lower - $bank_height) / double($dbu)}] um, too little of the core height is left"
}

set west_x $core_lx
set east_x [snap [expr {$core_ux - $bank_width}] $core_lx $site_width down]

# The macros' pins lie on the bottom edge of the master, so R0 faces down and MX faces up.
proc bank_placements {banks west_x east_x pair_1_upper pair_1_lower pair_2_upper pair_2_lower pair_3_upper pair_3_lower} {
  return [list \
    [dict get $banks 0,0] $west_x $pair_1_upper R0 \
    [dict get $banks 0,1] $west_x $pair_1_lower MX \
    [dict get $banks 1,0] $west_x $pair_2_upper R0 \
    [dict get $banks 1,1] $west_x $pair_2_lower MX \
    [dict get $banks 2,0] $west_x $pair_3_upper R0 \
    [dict get $banks 2,1] $west_x $pair_3_lower MX \
    [dict get $banks 0,2] $east_x $pair_1_upper R0 \
    [dict get $banks 0,3] $east_x $pair_1_lower MX \
    [dict get $banks 1,2] $east_x $pair_2_upper R0 \
    [dict get $banks 1,3] $east_x $pair_2_lower MX \
    [dict get $banks 2,2] $east_x $pair_3_upper R0 \
    [dict get $banks 2,3] $east_x $pair_3_lower MX]
}

proc place_macros {placements} {
  upvar 1 dbu dbu
  foreach {inst x y orientation} $placements {
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      utl::error FLW 4 "[$inst getName] landed at [$box xMin] [$box yMin], not at $x $y"
    }
    utl::info FLW 5 [format "%-40s %9.3f %9.3f %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation]
  }
}

# Hard blockages keep cells out of a halo round every macro, clipped to the core.
proc macro_halos {block placements} {
  upvar 1 dbu dbu grid grid core_lx core_lx core_ly core_ly core_ux core_ux core_uy core_uy
  set halo [to_dbu $::env(MACRO_HALO)]
  foreach {inst x y orientation} $placements {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max($core_lx, [$box xMin] - $halo)}] [expr {max($core_ly, [$box yMin] - $halo)}] \
      [expr {min($core_ux, [$box xMax] + $halo)}] [expr {min($core_uy, [$box yMax] + $halo)}]
  }
}
