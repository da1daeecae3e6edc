# Routed abstract of a partition for its parent, one corner a session
# With several corners loaded, a fast view would take the slow corner's clock-to-output and hide hold misses at
# the parent, so each corner's view is written in a session of its own.

source flow/route_setup.tcl
load_design $results/final.odb
# The model's constraints leave out the port drivers, which would be counted into every arc
set ::env(TLSRX_VIEWS) 1
read_built_constraints
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

set view [string tolower $corner]
puts [format "Abstract %s: setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
write_timing_model -library_name ${level}_$view -cell_name $level $results/${level}_$view.lib
