# Global route, and timing repair on its wires

source flow/route_setup.tcl
load_routed_stage $results/6_cts.odb
set_routing_layers -signal $signal_layers -clock $signal_layers
set start [clock seconds]

# Identity bits' bars and vias, ahead of the router
source flow/identity_wires.tcl
draw_identity_wires

# Routes without overflow, or the stage fails
global_route -congestion_iterations 50 -congestion_report_file $results/reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Time global route: [expr {[clock seconds] - $start}] s"
report_stage_figures routed

# Repair on the routes' wires
global_route -start_incremental
with_electrical_free {
    repair_design
}
with_bist_select_free {
    repair_timing -setup
}
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental
connect_supplies

estimate_parasitics -global_routing
puts "Time global route and repair: [expr {[clock seconds] - $start}] s"
report_stage_figures 7_groute
with_electrical_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
save_stage 7_groute
