# Lane power grid

source flow/setup.tcl
source $settings
load_design $results/1_floorplan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps, and the M6 straps brought out as the lane's supply pins for the top's M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um: at 5.4 um the M1 and M2 rails between them dropped 0.64% (VDD) and 0.53% (VSS) at the
# workload's power beside the staging SRAMs, over the lane's 0.4% share, and at 2.7 um 0.23% and 0.20%
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs bring VDD and VSS on M4 across their whole width, and the core's M5 straps cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64} -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
save_stage 2_power
