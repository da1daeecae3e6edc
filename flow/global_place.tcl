# Global placement, timing-driven, of the scan netlist within the unit regions

source flow/setup.tcl
source $settings
load_design $results/3_scan.odb
source flow/regions.tcl
refill_unit_groups
set_routing_layers -signal $signal_layers
read_mode_constraints func

# Identity bits of the tapeout base: each bit's TIEHI and TIELO stay as the netlist has them until the spare stage
# places the pair beside its loads. The netlist carries no dont_touch, and the repair below otherwise replaced a
# tie cell whose load lay far off with new ones beside the load and removed the original, leaving the bit's pair
# broken. The bit nets are held too, so that no buffer stands between the tie cell and its loads.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && [regexp {[./]u_(high|low)$} [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# Routability-driven placement swells cells in crowded bins, and inside a region that cannot grow this spread the
# AES core and the hash engine thin (lane setup 35 to 55 ps worse). Global routing of the unswollen placement left
# no overflow on either level. A higher net weight keeps the critical nets of the regions short.
global_placement -timing_driven -timing_driven_net_weight_max 20 -density $placement_density

# The regions cost the placer's own sizing 25 ps of setup on average over seven seeds on the lane. A setup repair to
# 60 ps, about 5% of the period, wins that back without pin swaps or new logic, which keeps equivalence simple.
estimate_parasitics -placement
repair_timing -setup -setup_margin 60 -skip_pin_swap -skip_size_down -skip_gate_cloning

release_unit_regions
save_stage 4_global
