# Lane partition, tapeout base: the 1 GHz grade's floorplan, settings and constraints, with spare cells
source flow/tlsrx_lane_1g/settings.tcl
set mode_sdc [file normalize constraints/tlsrx_lane_1g.sdc]

# Spare clusters on a grid over the standard-cell area, so that every logic cell lies within this many um of one
set spare_reach 15.0

# The ECO stage repairs setup once more with every SRAM's late delays and setup checks this many times its derated
# typical view's, the factor at which flat timing's SRAM stress case must hold
set sram_repair_factor 1.60
