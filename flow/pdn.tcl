# supply nets, macros' VDD! and VDDARRAY! on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set center [expr {[[$block getCoreArea] dx] / double($dbu) / 2}]

# Offsets place strap centres from the core's west edge. A pair of straps, VDD then VSS half a pitch
# later, is centred on the middle of the core, and every pitch repeats it.
set strap_pitch 75.6
set strap_width 5.0
set strap_offset [expr {fmod($center - $strap_pitch / 4, $strap_pitch)}]

# Three pairs of wide straps run out to the north and south edges, one pair over each column of banks
# and one over the spine, each in the gap of a pair of core straps. Only these keep supply pins, one at
# each end (see the hook after the grid).
set pin_strap_width 10.0
set pin_strap_spacing 3.0
set pin_pair_pitch [expr {9 * $strap_pitch}]
set pin_offset [expr {$center - ($pin_strap_width + $pin_strap_spacing) / 2 - $pin_pair_pitch}]

# cell rows and the core straps
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $pin_strap_width -spacing $pin_strap_spacing \
  -pitch $pin_pair_pitch -offset $pin_offset -number_of_straps 3 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Metal5 across every macro joins its Metal4 supply pins to the TopMetal1 straps above
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid macro_grid -layer Metal5 -width 2.0 -pitch 36.0 -offset 4.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}
