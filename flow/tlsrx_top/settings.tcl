# Block top: floorplan and routing settings, read by the layout stages and the floorplan check

# Die of the plan, about 390 x 260 um (3:2), fixed at RTL freeze. Until then the die grows where the lane row
# and the shared strip above it need more, and keeps 3:2.
set die_width 390.0
set die_height 260.0
set strip_height 100.0
set core_margin_rows 4
set core_margin_sites 20

# Lanes in one row along the south edge, lane 0 at the west, with equal channels between them
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_channel 10.0
set lane_orientation R0

# Fuse keep-out at the south-west corner of the die, on every layer through M7
set keepout_box {0 0 25 25}
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Context SRAMs under the cm_ pins: two mirrored pairs either side of the centre line, each pair's pins facing the
# logic channel between its two SRAMs, and the TAP, BIST control and ring node between the pairs. Each channel takes
# 525 pins on either side and the SRAM wrappers' multiplexers; at 20 um its pin edges were the most crowded places of
# the first routes.
set context_sram_master fakeram7_256x256
set sram_pair_channel 28.0
set sram_pair_gap 60.0
set sram_halo 1.08
# Each pair's channel holds, in its middle, the registers that its two SRAMs' read data feed: their quarters of the
# dispatcher's context row (which shifts down a word a beat), their groups of the BIST compare, and for SRAM 3 the
# sequence word that the cache writes back to it. It also holds the pair's copy of the refill word, which only its
# SRAMs read. A band of this width along each SRAM's pin edge stays free for the wrappers' multiplexers at the
# SRAM's inputs.
set west_channel_units {u_dispatch.row@0-511 u_bist_ctrl.u_march.group_mismatch@0-31 u_ctx_cache.low_beat_lower \
    u_ctx_cache.refill_high_lower}
set east_channel_units {u_dispatch.row@512-1023 u_bist_ctrl.u_march.group_mismatch@32-63 u_ctx_cache.seq_word \
    u_ctx_cache.low_beat_upper u_ctx_cache.refill_high_upper}
set channel_pin_edge 4.0

# Pins by edge; ring pins at the south end of the channel between lanes 1 and 2
set west_pins {rx_*}
set east_pins {tx_*}
set north_west_pins {jtag_* scan_*}
set north_middle_pins {clk rst_n test_mode}
set north_pins {cm_*}
set south_pins {ring_*}

# Routing: signals on M2 to M7, supplies on M8 and M9 from bumps on a 50 um pitch
set signal_layers M2-M7
set top_routing_layer M7
set bump_pitch 50.0

# Taps and placement
set tap_distance 25
set placement_density 0.60

# Flops left out of the scan swap, by instance name: the TAP is not scanned
set scan_excluded {u_tap.*}

# SRAM clock pins hang on the register tree this much before the registers' mean arrival, in ps. The SRAM inputs
# need about 50 ps of hold at every corner, which the early clock gives them without a buffer on each input.
set sram_clock_advance 50.0
# The registers of the refill word and the sequence word stand beside the SRAMs' pins, so their short paths need the
# advance at the fast corner too. At 50 ps at the slow corner alone the wire to the SRAMs' buffers left 17 to 33 ps at
# the fast corner, against a hold time of 50 ps less a register's clock-to-output and one multiplexer, and global
# routing's hold repair put 257 buffers on SRAM inputs. Taken as a hard bound, the fast advance clocked one SRAM
# 44 ps early at the slow corner, and the BIST paths into it missed setup by 73 ps before the ECO's repair, so the
# two targets are weighed against each other.
set sram_clock_advance_fast 45.0

# Placement regions of the units that the plan places. A region holds its unit's cells, counted with their scan
# twins, at the region density. The strip has room to spare, and at 0.50 the placer buffered the long nets of the
# dispatcher, the cache and the reset more evenly than at 0.70. Before the setup repair that follows global
# placement, setup ranged from 39 to 93 ps over four seeds at 0.50, against -70 to 74 ps at 0.70.
set region_density 0.50
