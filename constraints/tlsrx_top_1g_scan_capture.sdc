# Block top constraints of the 1 GHz grade in the scan capture mode: the mode's clocks and case analysis are chosen in the level's common file
set ::env(TLSRX_MODE) scan_capture
source constraints/tlsrx_top_1g.sdc
