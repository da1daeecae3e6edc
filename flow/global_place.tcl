# Global placement, timing- and routability-driven, of the scan netlist

source flow/setup.tcl
source flow/$level/settings.tcl
load_design $results/3_scan.odb
set_routing_layers -signal $signal_layers
read_mode_constraints func

global_placement -timing_driven -routability_driven -density $placement_density
save_stage 4_global
