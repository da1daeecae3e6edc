# Cedar-TLSRX block top: the specification's targets
kind = "block"
kit = "asap7"

# Ceiling at twice the top's own planned 14,000 cells
cells = 28000

[limits]
# 3% per rail at 1.25 times the workload power is 2.4% at the workload power.
# The top holds 2.0% of that and each lane 0.4%, since their drops add.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 9.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

# Receive stream, west edge
[[timing.port]]
name = "rx_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Egress to DMA, east edge
[[timing.port]]
name = "tx_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Context manager refill, north edge
[[timing.port]]
name = "cm_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Register ring, south edge
[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# JTAG
[[timing.port]]
name = "jtag_tms"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
input_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "jtag_tdi"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
input_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "jtag_tdo"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
output_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan ports
[[timing.port]]
name = "scan_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the top testbench's FIGURE lines.
# The lane has one hash engine, the count that comes nearest the planned size at the first synthesis,
# and the specification gives 17,200 cycles a record for one engine.
[[goal]]
figure = "bench_lane_record_cycles"
max = 17200

[[goal]]
figure = "bench_verdict_sha256_cycles"
max = 480

[[goal]]
figure = "bench_verdict_sha1_cycles"
max = 590

[[goal]]
figure = "bench_mbist_cycles"
max = 4999

# Outline fixed at RTL freeze: 443.934 x 296.190 um, 3:2
[[goal]]
figure = "die_area_um2"
max = 131490
