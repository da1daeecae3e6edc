# Top power grid

source flow/setup.tcl
source flow/$level/settings.tcl
load_design $results/1_floorplan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps where the top's cells stand, M7 straps over the whole die down to the lanes' M6 pins, and
# the M8/M9 mesh under the bumps with its M9 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.608 -pitch 5.4 -offset 1.0
# VDD and VSS alternate every half pitch, so each bump of the 50 um grid sits on a strap of its own net
set mesh_width 1.6
set mesh_spacing [expr {$bump_pitch - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch [expr {2 * $bump_pitch}] \
    -offset [expr {$bump_pitch / 2.0 - $mesh_width / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch [expr {2 * $bump_pitch}] \
    -offset [expr {$bump_pitch / 2.0 - $mesh_width / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias of M6 to M7 and of M8 to M9 at the cut pitches that the kit's spacing rules need
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Context SRAMs: their M4 supply pins are crossed by the core's M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $context_sram_master -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

# Lanes: the M7 straps land on the lanes' M6 supply pins
define_pdn_grid -name lane -voltage_domains CORE -macro -cells tlsrx_lane
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
save_stage 2_power
