# Detailed placement and the stage checks

source flow/setup.tcl
source $settings
# The globally placed database, or the stage that FLOW_DETAIL_FROM names after it
set start 4_global
if {[info exists ::env(FLOW_DETAIL_FROM)] && $::env(FLOW_DETAIL_FROM) ne ""} {
    set start $::env(FLOW_DETAIL_FROM)
}
load_design $results/$start.odb
set_routing_layers -signal $signal_layers
read_mode_constraints func

# Port buffers and repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legal sites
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
