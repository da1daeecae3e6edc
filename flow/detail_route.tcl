# Detailed route, and timing on the extracted wires

source flow/route_setup.tcl
load_routed_stage $results/7_groute.odb
set_routing_layers -signal $signal_layers -clock $signal_layers
set start [clock seconds]

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/8_route_drc.rpt -verbose 1
puts "Time detailed route: [expr {[clock seconds] - $start}] s"
save_stage 8_route

# Slack on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage_figures routed

# Hold round on extracted wires
# Extraction takes a few ps of hold from the estimate at the fast corner, so where hold falls under the margin the
# repair runs once more and the touched nets are routed again.
if {[sta::worst_slack -min -scene ff] < $hold_margin || [sta::worst_slack -min -scene ss] < $hold_margin} {
    global_route -start_incremental
    repair_hold
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    connect_supplies
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $results/reports/8_route_drc.rpt -verbose 1
    puts "Time detailed route and hold round: [expr {[clock seconds] - $start}] s"
    save_stage 8_route
    extract_parasitics -for_timing
}
report_stage_figures 8_route
source flow/identity_wires.tcl
check_identity_wires
report_check_types -max_slew -max_capacitance -max_fanout -violators
