# Lane partition, release 1.3 tapeout base: the 1 GHz grade's lane with spare cells, on release 1.1's outline
include = "signoff/tlsrx_lane_1g.limits.toml"
design = "designs/tlsrx_lane_base.json"

[files]
synth = "build/base/tlsrx_lane/synth.v"
def = "build/base/tlsrx_lane/final.def"
gds = "build/base/tlsrx_lane/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The lane is tested where it stands in the top's bench, which also holds the context SRAMs
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# and the identity fields' tie cells, which the lane's netlist does not hold: the kit's views of the two cells, and a
# model of each for the benches
[[macro]]
name = "TIEHIx1_ASAP7_75t_R"
lef = "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz" }
model = ["model/tlsrx_tie_cells.v"]

[[macro]]
name = "TIELOx1_ASAP7_75t_R"
lef = "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz" }
model = ["model/tlsrx_tie_cells.v"]

# Port budgets: 60% of the period outside the lane, with the top's register and wire behind it, as in the 850 MHz
# grade. The scan outputs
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
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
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
sdc = ["constraints/tlsrx_lane_1g_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tlsrx_lane_1g_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/tlsrx_lane_1g_scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tlsrx_lane_1g_mbist.sdc"]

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
