# Lane partition constraints of the 1 GHz grade in the scan shift mode: the mode's clocks and case analysis are chosen in the level's common file
set ::env(TLSRX_MODE) scan_shift
source constraints/tlsrx_lane_1g.sdc
