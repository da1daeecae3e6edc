# Block top constraints of the 1 GHz grade for every mode: the 850 MHz grade's at a 1,000 ps core period
set grade_core_period 1000.0
source constraints/tlsrx_top.sdc
