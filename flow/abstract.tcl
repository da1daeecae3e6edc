# Placed abstract of a partition for its parent, one corner a session

source flow/setup.tcl
source flow/$level/settings.tcl
load_design $results/5_placed.odb
# The model's constraints leave out the port drivers, which would be counted into every arc
set ::env(TLSRX_VIEWS) 1
read_mode_constraints func
estimate_parasitics -placement

set view [string tolower $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
write_timing_model -library_name ${level}_$view -cell_name $level $results/${level}_$view.lib
