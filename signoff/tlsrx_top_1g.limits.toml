# Cedar-TLSRX block top, 1 GHz speed grade: the specification's targets at a 1,000 ps core period.
# The outline, the keep-out, the layers, the interfaces' external delays, the cell ceiling and the cycle counts
# are those of the 850 MHz grade.
kind = "block"
kit = "asap7"

# Ceiling at twice the top's own planned 14,000 cells
cells = 28000

[limits]
# 3% per rail at 1.25 times the workload power is 2.4% at the workload power, the two levels' drops added.
# The 850 MHz grade measured 1.75% in the top and 0.21% in the lane; scaled by the clock these are 2.05% and
# 0.25%. The lanes draw three quarters of the power, all of it through the top's grid, so the split keeps the
# same relative headroom at both levels: 2.14% for the top and 0.26% for each lane.
ir_drop_pct = 2.14

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The specification's 9 mW per active 256x256 is taken at 850 MHz; the same accesses a cycle at 1 GHz
# draw 1,000/850 of it.
macro_mw.fakeram7_256x256 = 10.6

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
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

# The external delays are the chip's and do not scale with the core clock.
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

# Throughput and latency in cycles, from the top testbench's FIGURE lines, as in the 850 MHz grade:
# one hash engine a lane, 17,200 cycles a 16 KB record, now of 1,000 ps.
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

# Outline of the 850 MHz grade, 443.934 x 296.190 um (3:2), kept so that the faster grade drops into the
# chip's slot
[[goal]]
figure = "die_area_um2"
max = 131490
