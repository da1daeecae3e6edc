# Lane partition, release 1.1: the SRAM hold ECO on release 1.0's final lane, with the patched RTL and testbench
include = "signoff/tlsrx_lane.limits.toml"
design = "designs/tlsrx_lane_eco.json"

[files]
synth = "build/eco/tlsrx_lane/synth.v"
def = "build/eco/tlsrx_lane/final.def"
gds = "build/eco/tlsrx_lane/final.gds"

# The ECO starts from release 1.0's final lane and keeps its ports, pins, outline, clock tree and placement. The
# netlist and logic change by the patch's gates and are left out. Fill cells are taken out where the new gates stand.
[frozen]
start = "build/tlsrx_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on release 1.0's routed lane: only the gates that hold the SRAM enables in the scan modes are added"

# Targets of the ECO: one AND gate on each of the four SRAMs' two enables and one inverter of test_mode, no start
# cell moved or removed, and no net routed again but the four enable nets, test_mode and the nine new nets, and one
# lane port net beside the test_mode pin. That pin, on M5 at the top edge, stood unconnected in release 1.0 in the
# margin above a staging SRAM's corner, where the port nets routed in release 1.0 hold every M4 and M6 track within
# reach of it. With every other wire held, the route to it broke the spacing to the SRAM, so the stage frees the
# neighbours within a micron of that violation and routes again, and one of them (ctx_data[18]) makes way.
[[goal]]
figure = "cells_added"
max = 9

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The lane is tested where it stands in the top's bench, which also holds the context SRAMs
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# Port budgets: 60% of the period outside the lane, with the top's register and wire behind it. The scan outputs
# come from the chains' lockup latches on the falling edge and keep 30% outside in the scan modes; this entry comes
# first so that it binds ahead of the general one.
[[timing.port]]
name = "scan_out*"
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Modes, each from the lane's constraints with the mode's case analysis
[[mode]]
name = "func"
sdc = ["constraints/tlsrx_lane_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tlsrx_lane_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/tlsrx_lane_scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tlsrx_lane_mbist.sdc"]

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
