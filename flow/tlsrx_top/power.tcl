# Top power grid

source flow/setup.tcl
source $settings
load_design $results/1_floorplan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps where the top's cells stand, with the M8/M9 mesh's M9 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole die, each net every 5.4 um. They are the kit's widest M7 width and take about a
# quarter of the M7 tracks, which the top's signals need in the strip.
set m7_width 0.544
set m7_pitch 5.4
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.608 -pitch $m7_pitch -offset 1.0

# M8/M9 mesh, five straps of each net per bump pitch at the kit's widest M8 width. The bump sites stand half a
# pitch in from the die's south-west corner, and each site's centre line lies midway between a VDD and a VSS
# strap, so a 16 um pad covers two straps of its own net whichever net the checkerboard gives the site.
set mesh_width 2.0
set mesh_pitch [expr {$bump_pitch / 5.0}]
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set first_site [expr {$bump_pitch / 2.0}]
set mesh_offset [expr {fmod($first_site - $mesh_pitch / 4.0, $mesh_pitch) - $mesh_width / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $mesh_offset -starts_with POWER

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

# Lanes: M7 straps twice as dense as the core's over each lane, landing on the lane's M6 supply pins
# The lane row draws about 2.9 W/mm2, against 2.0 for the block as a whole. Of the top's signals only the ring
# crosses the lane row, in the channel between lanes 1 and 2, so the denser straps take no room that it needs.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells tlsrx_lane
# A grade may set the straps' density over the lanes higher, for its own lane power
set lane_m7_density 2.0
if {[info exists lane_strap_density]} {
    set lane_m7_density $lane_strap_density
}
set lane_m7_pitch [expr {$m7_pitch / $lane_m7_density}]
add_pdn_stripe -grid lane -layer M7 -width $m7_width -spacing [expr {$lane_m7_pitch / 2.0 - $m7_width}] \
    -pitch $lane_m7_pitch -offset 0.5
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lane -layers {M7 M8}

pdngen

# Thin M6 over the context SRAMs: one strap of each net in four. Over an SRAM, which blocks M1 to M4, M6 is the only
# east-west layer, and the read data, write data and addresses of the pairs cross the inner SRAMs on it. With every
# strap, the first route left thousands of M6 faults over them. With none, the SRAMs' M4 pins reached M6 only over
# their M5 straps, up to 84 um away, and the SRAMs dropped 14%. One strap in four keeps the M5 runs under 22 um.
set m6 [[ord::get_db_tech] findLayer M6]
set block [ord::get_db_block]
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $context_sram_master} {
        lappend sram_boxes [$inst getBBox]
    }
}
proc crosses_sram {sbox} {
    foreach box $::sram_boxes {
        if {[$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax] && [$sbox xMax] > [$box xMin] &&
            [$sbox xMin] < [$box xMax]} {
            return 1
        }
    }
    return 0
}

# The straps of each net that cross an SRAM, south to north; all but every fourth are cut
set cut_spans {}
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $m6 && [crosses_sram $sbox]} {
                lappend straps [list [$sbox yMin] $swire $sbox]
            }
        }
    }
    set index 0
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap y swire sbox
        if {$index % 4 != 0} {
            lappend cut_spans [list $swire $sbox]
        }
        incr index
    }
}

set split 0
set removed_vias 0
foreach cut $cut_spans {
    lassign $cut swire sbox
    set bottom [$sbox yMin]
    set top [$sbox yMax]

    # Vias to and from M6 on the cut part of the strap
    foreach via_box [$swire getWires] {
        if {![$via_box isVia]} continue
        set via [$via_box getBlockVia]
        if {$via eq "NULL"} {
            set via [$via_box getTechVia]
        }
        if {$m6 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
        set x [expr {([$via_box xMin] + [$via_box xMax]) / 2}]
        set y [expr {([$via_box yMin] + [$via_box yMax]) / 2}]
        if {$y < $bottom || $y > $top} continue
        foreach box $sram_boxes {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                odb::dbSBox_destroy $via_box
                incr removed_vias
                break
            }
        }
    }

    # The strap itself, kept only beside the SRAMs
    set spans [list [list [$sbox xMin] [$sbox xMax]]]
    foreach box $sram_boxes {
        if {$top <= [$box yMin] || $bottom >= [$box yMax]} continue
        set kept {}
        foreach span $spans {
            lassign $span left right
            if {$right <= [$box xMin] || $left >= [$box xMax]} {
                lappend kept $span
                continue
            }
            if {$left < [$box xMin]} {
                lappend kept [list $left [$box xMin]]
            }
            if {$right > [$box xMax]} {
                lappend kept [list [$box xMax] $right]
            }
        }
        set spans $kept
    }
    foreach span $spans {
        odb::dbSBox_create $swire $m6 [lindex $span 0] $bottom [lindex $span 1] $top [$sbox getWireShapeType]
    }
    odb::dbSBox_destroy $sbox
    incr split
}
puts "Power: $split M6 straps cut at the context SRAMs, one in four kept, $removed_vias M6 vias over them removed"
save_stage 2_power
