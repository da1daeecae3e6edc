# Block top, tapeout base: the 1 GHz grade's floorplan, settings and constraints, with spare cells and the identity
# bits' tie cells placed and wired for a metal change
source flow/tlsrx_top_1g/settings.tcl
set mode_sdc [file normalize constraints/tlsrx_top_1g.sdc]

# Spare clusters on a grid over the standard-cell area, the channels between the lanes included, so that every
# logic cell lies within this many um of one
set spare_reach 25.0

# The ECO stage repairs setup once more with the context SRAMs' late delays and setup checks this many times their
# derated typical view's, the factor at which flat timing's SRAM stress case must hold
set sram_repair_factor 1.60

# The ECO stage holds this much setup slack in ps, for flat timing's later reference of the port budgets, and takes
# hold buffers off paths under it where hold has this much room past the hold margin
set eco_setup_margin 30
set eco_hold_room 30
