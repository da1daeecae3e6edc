# Lane partition: floorplan and routing settings, read by the layout stages and the floorplan check

# Utilization of the routed lane (cells with taps, plus macros, over the core) and the core's height over width
set target_utilization 0.54
set core_aspect 2.0
# Cells that placement repair, the clock tree and hold repair add after the floorplan, as a share of its cells
set later_growth 0.04
# Margin between core and die, in rows and sites
set core_margin_rows 4
set core_margin_sites 20

# SRAM groups by instance name: staging at the north-west (pins east), plaintext at the north-east (pins west)
set staging_sram_pattern {u_stage_*}
set plaintext_sram_pattern {u_plain_*}
set staging_orientation MY
set plaintext_orientation R0
# Space between the two SRAMs of a column, and the halo that keeps rows off their edges
set sram_gap 1.08
set sram_halo 1.08

# Pins, all on the north edge
set pin_edge top
set staging_pins {rec_* ctx_*}
set plaintext_pins {out_*}

# Routing: signals on M2 to M6 (M1 holds the cells' own pins and rails), supplies brought out on M6
set signal_layers M2-M6
set top_routing_layer M6
set supply_pin_layer M6

# Taps
set tap_distance 25

# Flops left out of the scan swap, by instance name
set scan_excluded {}

# Global placement: target density of the standard cells between the SRAMs
set placement_density 0.60

# SRAM clock pins hang on the register tree this much before the registers' mean arrival, in ps. The SRAM inputs
# need about 50 ps of hold at every corner, which the early clock gives them without a buffer on each input.
set sram_clock_advance 50.0

# Placement regions of the units that the plan places: ingress, AES core and egress in the north half, the hash
# engines and the tail unit in the south half. A region holds its unit's cells, counted with their scan twins, at
# the region density. Above the placement density it keeps the AES byte slices and the hash datapath compact. At
# 0.42 to 0.60 the placer spread them evenly over their regions, and setup before the repair that follows global
# placement came out 20 to 40 ps worse.
set region_density 0.70
set hash_units {u_hash0 g_two_engines.u_hash1}
