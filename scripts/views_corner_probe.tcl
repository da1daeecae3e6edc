# Probe of the timing view trap: the lane's FF view written in one session with both corners loaded, as the views
# stage must not write it. make views-corner-probe runs the corner order check on it, which must fail.
#   VIEWS_DATABASE  the lane's final database
#   FLOW_RESULTS    where tlsrx_lane_ff.lib is written

source flow/route_setup.tcl
load_design $::env(VIEWS_DATABASE)
define_corner_scenes
# The same constraints as the views stage's, without the port drivers
set ::env(TLSRX_VIEWS) 1
rename ::set_driving_cell ::probe_set_driving_cell
proc ::set_driving_cell {args} {}
read_built_constraints
rename ::set_driving_cell {}
rename ::probe_set_driving_cell ::set_driving_cell

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_timing_model -library_name tlsrx_lane_ff -cell_name tlsrx_lane -scene ff $results/tlsrx_lane_ff.lib
puts "Views corner probe: the FF view written with the SS and FF scenes loaded, [file normalize $results/tlsrx_lane_ff.lib]"
