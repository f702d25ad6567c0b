source /opt/signoff/sdc.tcl

# clocks
create_clock -name scan_clk -period 10.0 [get_ports scan_clk]

# every group clocks once, together, in slot 2 of the 40 ns capture cycle
foreach group {0 1 2 3} {
    create_generated_clock -name group_clk$group -source [get_ports scan_clk] -edges {5 6 13} \
        [get_pins u_scan_clock_gen.group_gate_$group.u_cell/GCLK]
}

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# capture mode
# scan_en stays free, so the change between shift and capture is timed at the scan enable register
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# scan enable
# the generator loads scan_en only at the slot 3 edge, once in four scan_clk cycles, so the tester has a whole 40 ns
# scan cycle from one slot 3 edge to the next (the register's load condition is asserted in scan_clock_gen)
set enable_outside [at_mean_arrival scan_clk]
set_input_delay {*}$enable_outside -max 16.0 [get_ports scan_en]
set_input_delay {*}$enable_outside -min 0.0 [get_ports scan_en]
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# scan chains
foreach group {0 1 2 3} {
    set outside [at_mean_arrival group_clk$group]
    foreach chain [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]] {
        set_input_delay {*}$outside -max 16.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max 16.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}

# resets, applied by the tester around the capture pulse
set reset_outside [at_mean_arrival group_clk0]
set_input_delay {*}$reset_outside -max 16.0 [get_ports {rst_n presetn}]
set_input_delay {*}$reset_outside -min 0.0 [get_ports {rst_n presetn}]

# functional ports, applied and strobed by the tester against the group of the registers behind them
set port_groups {
    1 {beam_tready*} {beam_tdata* beam_tuser* beam_tvalid* beam_tlast*}
    3 {elem_tdata* elem_tvalid elem_tuser elem_tlast apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
      {apb_prdata* apb_pready apb_pslverr}
}
foreach {group inputs outputs} $port_groups {
    set outside [at_mean_arrival group_clk$group]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max 16.0 [get_ports $inputs]
        set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max 16.0 [get_ports $outputs]
        set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
    }
}
