# Global and detailed placement with port buffers and electrical repair, then the stage checks

source flow/setup.tcl
source flow/$level/settings.tcl
load_design $results/3_scan.odb
set_routing_layers -signal $signal_layers
read_mode_constraints func

# Global placement, timing- and routability-driven, from the scan netlist
global_placement -timing_driven -routability_driven -density $placement_density
save_stage 4_global

# Port buffers and electrical repair, then legal sites
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

save_stage 5_placed
write_def $results/placed.def
write_verilog $results/placed.v

# Stage checks: every endpoint timed, the macros legal, every supply pin on its net
source flow/checks.tcl
check_endpoints
check_macros
check_supplies
puts "SRAM clock pins for the clock tree stage: [llength [sram_clock_pins]]"
