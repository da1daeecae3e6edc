# Cedar-TLSRX lane partition: the specification's targets
kind = "block"
kit = "asap7"

# Ceiling at twice the lane's planned 26,000 cells
cells = 52000

[limits]
# 3% per rail at 1.25 times the workload power is 2.4% at the workload power.
# Each lane holds 0.4% of that and the top 2.0%, since their drops add.
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0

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

# Outline fixed at RTL freeze: 91.962 x 181.710 um, 54% utilization on the routed lane
[[goal]]
figure = "die_area_um2"
max = 16711
