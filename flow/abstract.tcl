# Placed abstract of a partition for its parent: LEF from the placed database and a slow-corner timing model.
# The model's constraints leave out the port drivers, which would count the driver into every arc.

source flow/setup.tcl
source flow/$level/settings.tcl
load_design $results/5_placed.odb
set ::env(TLSRX_VIEWS) 1
read_mode_constraints func
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results/$level.lef
write_timing_model -library_name ${level}_ss -cell_name $level $results/${level}_ss.lib
