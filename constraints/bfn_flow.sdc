source /opt/signoff/sdc.tcl

# Core clock period in ns: the specification's 7.518 (133 MHz), unless CORE_PERIOD gives another, such as the
# 6.667 of the 150 MHz grade. The sign-off configuration of that grade sets it as a mode variable, and the flow from
# flow/config.mk.
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 7.518
}

# The flow times functional and shift clocks together, with test_mode and scan_en free, so that one pass of repair
# serves both: shift hold on the short chain hops and the scan enable tree. Sign-off times each mode on its own.

# functional clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# scan clocks, staggered as in shift
create_clock -name scan_clk -period 10.0 [get_ports scan_clk]
foreach group {0 1 2 3} {
    set first [expr {2 * $group + 1}]
    create_generated_clock -name group_clk$group -source [get_ports scan_clk] \
        -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] \
        [get_pins u_scan_clock_gen.group_gate_$group.u_cell/GCLK]
}

# Capture clocks every group once, together, so a path between two groups meets a hold check there that the
# staggered shift waveform does not give. The capture waveform is timed beside it, on the same clock pins, so that
# repair also serves the hold of such paths (a layout read -0.007 ns from an APB bridge register on group 3 to
# the configuration registers on group 0 without it).
foreach group {0 1 2 3} {
    create_generated_clock -name capture_clk$group -add -master_clock scan_clk -source [get_ports scan_clk] \
        -edges {5 6 13} [get_pins u_scan_clock_gen.group_gate_$group.u_cell/GCLK]
}
set_clock_groups -physically_exclusive -group {group_clk0 group_clk1 group_clk2 group_clk3} \
    -group {capture_clk0 capture_clk1 capture_clk2 capture_clk3}

# test_mode selects one set or the other at every clock multiplexer
set_clock_groups -logically_exclusive -group {clk pclk} \
    -group {scan_clk group_clk0 group_clk1 group_clk2 group_clk3 capture_clk0 capture_clk1 capture_clk2 capture_clk3}

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# element stream
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 3.0 [get_ports {elem_tdata* elem_tvalid elem_tuser elem_tlast}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {elem_tdata* elem_tvalid elem_tuser elem_tlast}]

# beam ports
set_input_delay {*}$core_outside -max 3.75 [get_ports beam_tready*]
set_input_delay {*}$core_outside -min 0.0 [get_ports beam_tready*]
set_output_delay {*}$core_outside -max 3.75 [get_ports {beam_tdata* beam_tuser* beam_tvalid* beam_tlast*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {beam_tdata* beam_tuser* beam_tvalid* beam_tlast*}]

# register bus
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 9.0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$apb_outside -max 9.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# resets
# Both are asynchronous and clear only the two stages of their own synchronizers, so one period of their clock
# bounds them. The second stage of the core's clears the beam port registers, and every other core register takes a
# reset that a register on clk drives.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports presetn]

# In capture the tester drives both resets past the synchronizers around the capture pulse, timed against group 0,
# so their removal at every register is repaired here as well. Without it a layout read 14 ps of removal slack at
# the APB reset synchronizer.
set_input_delay {*}[at_mean_arrival group_clk0] -min 0.0 [get_ports {rst_n presetn}]

# In capture the group clocks pulse together, so a reset applied with group 0 meets the synchronizers of every
# group at the arrival of their own clock, which the staggered waveform here does not show. The tall outline's core
# reset synchronizer hangs on group 3 at a later arrival, so its flow adds the removal against the groups that
# RESET_REMOVAL_GROUPS lists. The wide outline met it by margin and lists none.
if {[info exists ::env(RESET_REMOVAL_GROUPS)]} {
    foreach group $::env(RESET_REMOVAL_GROUPS) {
        set_input_delay {*}[at_mean_arrival group_clk$group] -min 0.0 -add_delay [get_ports {rst_n presetn}]
    }
}

# crossings between clk and pclk
# request, acknowledge and the reset flag pass two-stage synchronizers, and address, data and read data are held stable
# for two destination cycles before they are sampled, so one destination period bounds every path
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# scan enable and test mode
# scan_en is loaded once in four scan_clk cycles, at slot 3
set enable_outside [at_mean_arrival scan_clk]
set_input_delay {*}$enable_outside -max 16.0 [get_ports scan_en]
set_input_delay {*}$enable_outside -min 0.0 [get_ports scan_en]
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
set_false_path -from [get_ports test_mode]

# scan chains
# Counted from the mean arrival of the group clock, as in the shift and capture modes. Counted from the ideal edge,
# hold repair put five to eight delay cells on each scan input, which then missed the functional budget below.
foreach group {0 1 2 3} {
    set group_outside [at_mean_arrival group_clk$group]
    foreach chain [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]] {
        set_input_delay {*}$group_outside -max 16.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$group_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$group_outside -max 16.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$group_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}

# functional ports in the scan modes, applied and strobed by the tester against the group of the registers behind
# them, as the shift and capture modes time them (without them a layout missed hold by 13 ps from apb_paddr[6] to
# the bridge's address register on group 3)
set port_groups {
    1 {beam_tready*} {beam_tdata* beam_tuser* beam_tvalid* beam_tlast*}
    3 {elem_tdata* elem_tvalid elem_tuser elem_tlast apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
      {apb_prdata* apb_pready apb_pslverr}
}
foreach {group inputs outputs} $port_groups {
    set group_outside [at_mean_arrival group_clk$group]
    set_input_delay {*}$group_outside -max 16.0 -add_delay [get_ports $inputs]
    set_input_delay {*}$group_outside -min 0.0 -add_delay [get_ports $inputs]
    set_output_delay {*}$group_outside -max 16.0 -add_delay [get_ports $outputs]
    set_output_delay {*}$group_outside -min 0.0 -add_delay [get_ports $outputs]
}

# scan ports against the core clock too, as the functional mode holds them
set_input_delay {*}$core_outside -max 3.75 -add_delay [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 -add_delay [get_ports scan_in*]
set_output_delay {*}$core_outside -max 3.75 -add_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 -add_delay [get_ports scan_out*]
