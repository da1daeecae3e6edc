# Block top, 1 GHz grade: the 850 MHz grade's floorplan and settings, with the changes below
source flow/tlsrx_top/settings.tcl
