# Lane partition, 1 GHz grade: the 850 MHz grade's floorplan and settings, with the changes below
source flow/tlsrx_lane/settings.tcl

# Outline of release 1.1's lane, which the top's lane row and the chip's slot are built around
set fixed_die {91.962 181.710}
