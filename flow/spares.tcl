# Spare clusters and the identity bits' tie cells, placed after global placement and the scan stitch

source flow/setup.tcl
source $settings
load_design $results/4_stitched.odb

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[$db findMaster TAPCELL_ASAP7_75t_R] getSite] getWidth]
set row_height [[[$db findMaster TAPCELL_ASAP7_75t_R] getSite] getHeight]

# Cells of a cluster by kind, and the tie cell that holds each input
set cluster_cells {
    inverter INVx2_ASAP7_75t_L
    inverter_strong INVx4_ASAP7_75t_L
    buffer BUFx2_ASAP7_75t_L
    buffer_strong BUFx4_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    or4 OR4x1_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_R
}
set tie_high_master TIEHIx1_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_R
set tied_high_pins {nand2/A nand2/B flop/SE}

# Areas where no standard cell stands: macros and partitions with their halos, and placement blockages
set obstructions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [dbu $sram_halo]
        lappend obstructions [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc obstructed {x y {margin 0}} {
    global obstructions
    foreach box $obstructions {
        lassign $box left bottom right top
        if {$x >= $left - $margin && $x <= $right + $margin && $y >= $bottom - $margin && $y <= $top + $margin} {
            return 1
        }
    }
    return 0
}

# Logic cells: every standard cell but taps and spares
proc logic_cells {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Row at a point, and its orientation. Rows stop at macros, so one height can hold several.
set rows_by_height [dict create]
foreach row [$block getRows] {
    dict lappend rows_by_height [[$row getBBox] yMin] $row
}

proc row_at {x y} {
    global rows_by_height row_height core
    set bottom [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    if {![dict exists $rows_by_height $bottom]} {
        return ""
    }
    foreach row [dict get $rows_by_height $bottom] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    return ""
}

proc cell_orient {row} {
    expr {[$row getOrient] eq "R0" ? "R0" : "MX"}
}

# Identity bits
# Each bit's TIEHI and TIELO stand abutted in one row beside the bit's loads, fixed, the TIEHI to the west. The
# bit's net keeps the cell of its value and the other cell drives a stub net of its own. The global route stage
# draws the M2 bar over both output pins and the via that chooses the value.
set fixed_spans {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst isFixed]} {
        set box [$inst getBBox]
        lappend fixed_spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc span_free {left bottom right top} {
    global fixed_spans
    if {[obstructed $left $bottom] || [obstructed $right $top]} {
        return 0
    }
    foreach span $fixed_spans {
        lassign $span span_left span_bottom span_right span_top
        if {$left < $span_right && $right > $span_left && $bottom < $span_top && $top > $span_bottom} {
            return 0
        }
    }
    return 1
}

# A legal place for a pair of this width nearest to a point, searched row by row outwards
proc pair_place {x y width} {
    global core site_width row_height
    for {set distance 0} {$distance < 400} {incr distance} {
        foreach row_step [list $distance [expr {-$distance}]] {
            set row [row_at $x [expr {$y + $row_step * $row_height}]]
            if {$row eq ""} continue
            set row_box [$row getBBox]
            set bottom [$row_box yMin]
            for {set site_step 0} {$site_step <= 2 * $distance + 40} {incr site_step} {
                foreach sign {1 -1} {
                    set left [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width + $sign * $site_step) * $site_width}]
                    if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} continue
                    if {[span_free $left $bottom [expr {$left + $width}] [expr {$bottom + $row_height}]]} {
                        return [list $left $bottom [cell_orient $row]]
                    }
                }
            }
        }
    }
    error "no place for an identity pair near [microns $x] [microns $y]"
}

set pairs 0
foreach high [$block getInsts] {
    if {![string match */u_high [string map {. /} [$high getName]]]} continue
    if {[[$high getMaster] getName] ne $tie_high_master} continue
    set bit [string range [$high getName] 0 end-7]
    set low [$block findInst $bit.u_low]
    if {$low eq "NULL"} {
        error "identity bit $bit has no TIELO"
    }
    # Global placement held the pair and its bit net; the pair is moved and rewired here and held again below
    set high_net [[$high findITerm H] getNet]
    set low_net [[$low findITerm L] getNet]
    foreach object [list $high $low $high_net $low_net] {
        if {$object ne "NULL"} {
            $object setDoNotTouch 0
        }
    }
    set bit_net ""
    set stub_name $bit.stub
    foreach {cell net} [list $high $high_net $low $low_net] {
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
        if {$bit_net ne ""} {
            error "identity bit $bit has loads on both tie cells"
        }
        set bit_net $net
        set active $cell
    }
    if {$bit_net eq ""} {
        error "identity bit $bit has no loads"
    }
    $bit_net rename $bit.bit
    set idle [expr {$active eq $high ? $low : $high}]
    set idle_pin [expr {$active eq $high ? "L" : "H"}]
    set idle_iterm [$idle findITerm $idle_pin]
    if {[$idle_iterm getNet] ne "NULL"} {
        $idle_iterm disconnect
    }
    set stub [odb::dbNet_create $block $stub_name]
    $idle_iterm connect $stub
    $stub setDoNotTouch 1

    # Beside the loads' centre
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$bit_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
        incr loads
    }
    set high_width [[$high getMaster] getWidth]
    set width [expr {$high_width + [[$low getMaster] getWidth]}]
    lassign [pair_place [expr {$sum_x / $loads}] [expr {$sum_y / $loads}] $width] left bottom orient
    foreach {cell offset} [list $high 0 $low $high_width] {
        $cell setOrient $orient
        $cell setLocation [expr {$left + $offset}] $bottom
        $cell setPlacementStatus FIRM
        $cell setDoNotTouch 1
    }
    lappend fixed_spans [list $left $bottom [expr {$left + $width}] [expr {$bottom + $row_height}]]
    incr pairs
}
puts "Identity bits: $pairs tie pairs placed and fixed"

# Spare clusters
# The grid's pitch puts every point of the core within nine tenths of the reach of a grid point, which leaves room
# for legalization and for the cells that later stages add. A grid point that falls on a macro or blockage moves to
# the nearest free point of its own grid square, or goes if the square has none. Logic cells that are still out of
# reach then get a cluster of their own.
set reach [dbu $spare_reach]
set pitch_goal [expr {0.9 * $reach * sqrt(2.0)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / $pitch_goal))}]
set rows [expr {int(ceil($core_height / $pitch_goal))}]
set pitch_x [expr {double($core_width) / $columns}]
set pitch_y [expr {double($core_height) / $rows}]

# A point where a cluster can stand: on a row and clear of obstructions. Clusters also keep off the bands beside
# the macros' halos, where the SRAM wrappers' multiplexers, port buffers and SRAM clock buffers crowd. A cluster
# dropped beside the lane's staging SRAM pushed two port buffers against an SRAM clock buffer at the top of the
# die, where the rails reach the nearest strap only past the halo, and the lane's drop rose from 0.244% to 0.272%.
set spare_margin [dbu 3.0]
proc placeable {x y} {
    global spare_margin
    expr {[row_at $x $y] ne "" && ![obstructed $x $y $spare_margin]}
}

proc free_point {x y left bottom right top} {
    global site_width row_height
    if {[placeable $x $y]} {
        return [list $x $y]
    }
    set best ""
    set best_distance 1e18
    for {set probe_y $bottom} {$probe_y <= $top} {set probe_y [expr {$probe_y + $row_height}]} {
        for {set probe_x $left} {$probe_x <= $right} {set probe_x [expr {$probe_x + 8 * $site_width}]} {
            if {![placeable $probe_x $probe_y]} continue
            set distance [expr {hypot($probe_x - $x, $probe_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $probe_x $probe_y]
            }
        }
    }
    return $best
}

set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set left [expr {round([$core xMin] + $column * $pitch_x)}]
        set bottom [expr {round([$core yMin] + $row * $pitch_y)}]
        set right [expr {round($left + $pitch_x)}]
        set top [expr {round($bottom + $pitch_y)}]
        set point [free_point [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] $left $bottom $right $top]
        if {$point ne ""} {
            lappend points $point
        }
    }
}

# Logic cells beyond the reach of every point
proc nearest_distance {x y} {
    global points
    set best 1e18
    foreach point $points {
        lassign $point point_x point_y
        set distance [expr {hypot($point_x - $x, $point_y - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}
set grid_points [llength $points]

# Cells that global placement left over a macro are skipped, since legalization moves them to its edge
foreach inst [logic_cells] {
    lassign [centre $inst] x y
    if {[obstructed $x $y]} continue
    if {[nearest_distance $x $y] > 0.9 * $reach} {
        set point ""
        foreach share {0.3 0.6} {
            set half_window [expr {round($share * $reach)}]
            set point [free_point $x $y [expr {$x - $half_window}] [expr {$y - $half_window}] \
                [expr {$x + $half_window}] [expr {$y + $half_window}]]
            if {$point ne ""} break
        }
        if {$point eq ""} {
            error "no place for a spare cluster near [$inst getName] at [microns $x] [microns $y]"
        }
        lappend points $point
    }
}
puts "Spares: grid of $columns by $rows at [format %.1f [microns $pitch_x]] by [format %.1f [microns $pitch_y]] um,\
    $grid_points points in the standard-cell area, [expr {[llength $points] - $grid_points}] added for cells out of reach"

# Each cluster's cells side by side in two rows about its point, placed for the legalizer. Inputs go to the tie
# cells, outputs stay open, and the gates and tie cells are kept from repair and sizing. The flop stays free, since
# the clock tree builder stops at a flop under dont_touch.
set index 0
set spare_area 0
foreach point $points {
    lassign $point x y
    set name [format spare_c%03d $index]
    set high [odb::dbInst_create $block [$db findMaster $tie_high_master] ${name}_tie_high]
    set low [odb::dbInst_create $block [$db findMaster $tie_low_master] ${name}_tie_low]
    set high_net [odb::dbNet_create $block ${name}_high]
    set low_net [odb::dbNet_create $block ${name}_low]
    [$high findITerm H] connect $high_net
    [$low findITerm L] connect $low_net
    set cells [list $high $low]
    foreach {kind master_name} $cluster_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            $iterm connect [expr {"$kind/$pin" in $tied_high_pins ? $high_net : $low_net}]
        }
        lappend cells $inst
    }
    set half [expr {[llength $cells] / 2}]
    foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] row_offset {0 1} {
        set width 0
        foreach inst $part {
            incr width [[$inst getMaster] getWidth]
        }
        set cell_x [expr {$x - $width / 2}]
        set row [row_at $x [expr {$y + $row_offset * $row_height}]]
        if {$row eq ""} {
            set row [row_at $x $y]
        }
        if {$row eq ""} {
            error "spare cluster $name at [microns $x] [microns $y] stands on no row"
        }
        foreach inst $part {
            $inst setOrient [cell_orient $row]
            $inst setLocation [expr {max([$core xMin], $cell_x)}] [[$row getBBox] yMin]
            $inst setPlacementStatus PLACED
            if {![string match *_flop [$inst getName]]} {
                $inst setDoNotTouch 1
            }
            incr cell_x [[$inst getMaster] getWidth]
            set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        }
    }
    $high_net setDoNotTouch 1
    $low_net setDoNotTouch 1
    incr index
}
connect_supplies
puts [format "Spares: %d clusters, %d cells, %.1f um2" $index [expr {$index * ([llength $cluster_cells] / 2 + 2)}] \
    [expr {$spare_area / double([dbu 1] * [dbu 1])}]]

save_stage 4_spares
