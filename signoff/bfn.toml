include = "signoff/bfn.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/bfn.v"
def = "build/layout/results/ihp-sg13g2/bfn/base/6_final.def"
gds = "build/layout/results/ihp-sg13g2/bfn/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# modes

[[mode]]
name = "func"
sdc = ["constraints/bfn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfn_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bfn_capture.sdc"]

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

# power in functional mode

[power]
mode = "func"
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
