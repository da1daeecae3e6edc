# Cedar-TLSRX lane partition, 1 GHz speed grade: the specification's targets at a 1,000 ps core period.
# The outline, the layers, the cell ceiling and the cycle counts are those of the 850 MHz grade.
kind = "block"
kit = "asap7"

# Ceiling at twice the lane's planned 26,000 cells
cells = 52000

[limits]
# 3% per rail at 1.25 times the workload power is 2.4% at the workload power, the two levels' drops added.
# The 850 MHz grade measured 0.21% in the lane and 1.75% in the top; scaled by the clock these are 0.25% and
# 2.05%. The lanes draw three quarters of the power, all of it through the top's grid, so the split keeps the
# same relative headroom at both levels: 0.26% for each lane and 2.14% for the top.
ir_drop_pct = 0.26

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# The specification's 4 mW per active 256x64 is taken at 850 MHz; the same accesses a cycle at 1 GHz
# draw 1,000/850 of it.
macro_mw.fakeram_256x64 = 4.7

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

# Outline of the 850 MHz grade, kept so that the faster grade drops into the same slots of the top
[[goal]]
figure = "die_area_um2"
max = 16711
