# Block top, 1 GHz grade: the 850 MHz grade's floorplan and settings, with the changes below
source flow/tlsrx_top/settings.tcl

# Pins of release 1.1's top, so that the grade drops into the chip's slot of the 850 MHz grade
set slot_reference releases/1.1_top_slot.txt

# M7 straps over the lanes three times as dense as the core's. The lanes draw about three quarters of the grade's
# power through the top's grid, the lanes own M1 to M6 and M8 and M9 are at full width, so M7 is the grid's lever.
set lane_strap_density 3.0

# One tree buffer ahead of the clock root. Release 1.1's mean clk arrival at the top's registers is 385.7 ps at SS
# and 228.8 ps at FF, and the grade's tree without it gave 360.4 and 218.3 ps on the routed top (clock latency run
# of the grade's first sign-off layout). A buffer adds about 25 ps at SS and 15 ps at FF, within the slot's 10 ps.
set clock_root_buffers 1
