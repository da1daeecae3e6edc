# Block top, release 1.3 tapeout base: the 1 GHz grade's top with spare cells and metal-programmable identity
# bits, on release 1.1's outline and pins, with the base's lane views
include = ["signoff/tlsrx_top_1g.limits.toml", "signoff/tlsrx_top.sources.toml"]
design = "designs/tlsrx_top_base.json"

[files]
synth = "build/base/tlsrx_top/synth.v"
def = "build/base/tlsrx_top/final.def"
gds = "build/base/tlsrx_top/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The lane is hardened once and placed four times; its views come from its own flow
[[macro]]
name = "tlsrx_lane"
lef = "build/base/tlsrx_lane/tlsrx_lane.lef"
gds = "build/base/tlsrx_lane/final.gds"
lib = { slow = "build/base/tlsrx_lane/tlsrx_lane_ss.lib", typical = "build/base/tlsrx_lane/tlsrx_lane_tt.lib", fast = "build/base/tlsrx_lane/tlsrx_lane_ff.lib" }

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
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Modes, each from the top's constraints with the mode's case analysis
[[mode]]
name = "func"
sdc = ["constraints/tlsrx_top_1g_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tlsrx_top_1g_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/tlsrx_top_1g_scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tlsrx_top_1g_mbist.sdc"]

# The scan flops come from the swap after the floorplan and the chains from placement. The stitch also rewires
# each lane's scan_in from the top's scan_in ports to a chain segment of the top, and only ports can be listed as
# rewired, so the comparison holds both at 0: with scan_en low the lane reads no scan_in, as the lane's own sign-off
# shows with scan_en held
[[inserted]]
hold = { scan_en = 0, "scan_in*" = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lockup latches of the scan chains, placed by the stitch stage at each partition and clock-domain crossing
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold shift data for half a cycle where a chain crosses a partition or clock domain"

# Clock-domain crossings: the handshakes between the core, the ring node and the TAP, each level through a two-flop
# synchronizer, with the data they carry held until the other side acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.start_ack", "u_bist_ctrl.status_ack", "u_ring_node.enable_level", "u_ring_node.inv_req", "u_ring_node.snapshot_req", "u_ring_node.u_core.core_idle_level", "u_ring_node.u_core.inv_ack", "u_ring_node.u_core.snapshot_ack", "u_tap.start_req", "u_tap.status_req"]
reason = "request and acknowledge levels of the four-phase handshakes between the core, the ring node and the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.status_data"]
to = ["u_tap.status_copy"]
reason = "MBIST status, held by the core from before it raises status_ack until the request falls; the TAP loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.inv_req_conn", "u_ring_node.inv_req_all"]
to = ["u_ring_node.u_core.inv_conn", "u_ring_node.u_core.inv_all"]
reason = "invalidate command, held by the ring side while inv_req is high; the core side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_core.snapshot_hold"]
to = ["u_ring_node.snapshot"]
reason = "counter snapshot, held by the core side while snapshot_ack is high; the ring side loads it on the synchronized acknowledge"

# Resets: each raw reset enters its domain's two-flop synchronizer, and the core's synchronized reset reaches the
# ring node's core-status synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta"]
reason = "core reset, synchronized on assertion and release"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta"]
reason = "ring reset, synchronized on assertion and release"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.rst_n_out"]
reason = "the core's synchronized reset, read by the ring node through a two-flop synchronizer as STATUS bit 3"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "asynchronous clear of the TAP's flops as IEEE 1149.1 allows; TCK stands still or TMS is high around it, and its wire is bounded to half a TCK period"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_*"]
reason = "scan shift from a chain's top segment into a lane's chain through a lockup latch on the falling edge; scan_en holds every scan flop on its D input outside scan_shift, and shift is timed in that mode"
