include = "signoff/bfn.limits.toml"
name = "bfn-tall-150"
design = "design_150.json"
patience = 3

# the tall outline, built with OUTLINE=tall
[vars]
build = "build_tall"
variant = "recover"

[files]
synth = "$build/synth/bfn.v"
def = "$build/layout/results/ihp-sg13g2/bfn/$variant/6_final.def"
gds = "$build/layout/results/ihp-sg13g2/bfn/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The 150 MHz grade times the same layout in functional mode with the core clock at 6.667 ns. The memory test runs
# on the core clock, so it is timed at that period too. Shift and capture are those of the specification's grade,
# and they stand here too, where the scan enable and test mode leave the values that functional mode holds.
[[mode]]
name = "func"
sdc = ["constraints/bfn_func.sdc"]
vars = { CORE_PERIOD = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/bfn_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bfn_capture.sdc"]

[[goal]]
figure = "period_ns"
max = 6.667

# the bench's run of rst_n at the macro pins, beside the twelve runs that design.json allows
[[extra_bench]]
top = "bfn_tb"
files = ["tb/bfn_tb.sv"]
plusargs = ["+test=rstn_macros"]
timescale = "1ns/1ps"

# decks
# The kit's extra rules run on one core and take over an hour on a die of this size. The release leaves them out
# for blocks of over 10,000 cells, and every run prints that they are left out.
[decks]
extra_rules = false

# crossings between clk and pclk

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in the scan modes the tester drives both resets past the synchronizers, timed like scan inputs"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage_0", "u_core_reset_sync.stage_1"]
modes = ["func"]
reason = "rst_n clears only the two stages of the core reset synchronizer; the beam port registers take the second stage, and the other core registers a reset that changes only at clk edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage_0", "u_apb_reset_sync.stage_1"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.core_reset_flag_ack", "u_config_regs.acknowledge", "u_config_regs.core_reset_flag"]
reason = "the request and acknowledge of the four-phase handshake, and the core reset flag with its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.address", "u_apb_bridge.write_data", "u_apb_bridge.write"]
to = ["u_config_regs.access_address", "u_config_regs.access_data", "u_config_regs.access_write", "u_config_regs.hit_*"]
reason = "held by the bridge from before its request rises until the acknowledge, and taken two cycles after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.read_data", "u_config_regs.error"]
to = ["u_apb_bridge.apb_prdata", "u_apb_bridge.error_held"]
reason = "held by the core from before its acknowledge rises until the request falls, and taken after the synchronized acknowledge"

# structure

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word aligned, so the byte address bits are ignored as the interface states"

# scan

# the scan ports in functional mode, where the chains stand still and nothing reads them, held to the core clock
# with the 3.75 ns that the demodulator ports get across the die
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and the chains are stitched after global placement"

# power and drop in functional mode, with the bench at 150 MHz

[power]
mode = "func"
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# the staggered sinks of release 2.1 at the faster grade
[[goal]]
figure = "bench_staggered_sink_latency_cycles"
max = 2100

[[goal]]
figure = "bench_staggered_sink_drops"
max = 0
