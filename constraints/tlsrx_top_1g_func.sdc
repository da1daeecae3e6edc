# Block top constraints of the 1 GHz grade in the functional mode: the mode's clocks and case analysis are chosen in the level's common file
set ::env(TLSRX_MODE) func
source constraints/tlsrx_top_1g.sdc
