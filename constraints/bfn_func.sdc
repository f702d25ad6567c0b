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

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# the scan clock generator stays held while test_mode is low, but its registers still need a clock
create_clock -name scan_clk -period 10.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# test_mode low selects clk and pclk at every clock multiplexer and holds the scan clock generator cleared
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its functional input and every clock gate on its own enable
set_case_analysis 0 [get_ports scan_en]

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
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# crossings between clk and pclk
# request, acknowledge and the reset flag pass two-stage synchronizers, and address, data and read data are held stable
# for two destination cycles before they are sampled, so one destination period bounds every path
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# scan ports
# The chains stand still in this mode and nothing reads the scan ports, so they are held to the core clock with the
# demodulator ports' budget. A chain may also start or end at a register on pclk. Against clk alone, the hold side
# of such a path falls under the crossing's hold exception above and goes untimed, while a timing view of the block
# still gives it a hold check; so the ports hold their minimum against pclk as well. The setup side of such a path
# stays bounded by the crossing's maximum delay. Their real budgets are timed in the shift and capture modes.
set_input_delay {*}$core_outside -max 3.75 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 3.75 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
set_input_delay {*}$apb_outside -min 0.0 -add_delay [get_ports scan_in*]
set_output_delay {*}$apb_outside -min 0.0 -add_delay [get_ports scan_out*]
