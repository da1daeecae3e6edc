# Block top: sign-off configuration of the implementation
include = ["signoff/tlsrx_top.limits.toml", "signoff/tlsrx_top.sources.toml"]
design = "designs/tlsrx_top.json"

[files]
synth = "build/tlsrx_top/synth.v"
def = "build/tlsrx_top/final.def"
gds = "build/tlsrx_top/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The lane is hardened once and placed four times; its views come from its own flow
[[macro]]
name = "tlsrx_lane"
lef = "build/tlsrx_lane/tlsrx_lane.lef"
gds = "build/tlsrx_lane/final.gds"
lib = { slow = "build/tlsrx_lane/tlsrx_lane_ss.lib", typical = "build/tlsrx_lane/tlsrx_lane_tt.lib", fast = "build/tlsrx_lane/tlsrx_lane_ff.lib" }

# Port budgets that the specification leaves to the implementation: the functional ports keep their budgets in the
# scan modes, the scan ports have half the core period outside in func and mbist, and every other port (clocks,
# resets, test_mode) has the same driver and load
[[timing.port]]
name = "rx_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tx_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cm_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Modes, each from the top's constraints with the mode's case analysis
[[mode]]
name = "func"
sdc = ["constraints/tlsrx_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tlsrx_top_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/tlsrx_top_scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tlsrx_top_mbist.sdc"]

# The scan flops come from the swap after the floorplan and the chains from placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lockup latches of the scan chains, placed by the stitch stage at each partition and clock-domain crossing
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold shift data for half a cycle where a chain crosses a partition or clock domain"
