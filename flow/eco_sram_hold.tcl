# Release 1.1 ECO on a level's release 1.0 final database: the SRAMs' enables held low while test_mode is high

# One inverter beside the test_mode pin and one AND gate beside each SRAM enable pin carry the change. No other cell
# moves, the new cells take the place of fill cells, and only the nets whose pins changed are routed again. The
# finishing stage then fills the gaps.

source flow/route_setup.tcl
load_routed_stage $::env(ECO_START)
set_routing_layers -signal $signal_layers -clock $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]

set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx3_ASAP7_75t_R]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Start figures
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage_figures release_1.0

# Runs of abutting fill cells, by row: {y orient start end} in database units
proc fill_runs {} {
    global block
    set fill {}
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend fill [list $y $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getOrient]]
        }
    }
    set runs {}
    set run {}
    foreach cell [lsort -integer -index 0 [lsort -integer -index 1 $fill]] {
        lassign $cell y low high orient
        if {[llength $run] && [lindex $run 0] == $y && [lindex $run 3] == $low} {
            lset run 3 $high
        } else {
            if {[llength $run]} {
                lappend runs $run
            }
            set run [list $y $orient $low $high]
        }
    }
    lappend runs $run
    return $runs
}

# The fill run nearest a point that holds a cell's width and a site on each side: its fill cells are taken out and
# the place of the new cell, a site in from the run's start, is returned with the row's orientation
proc clear_fill_near {x y width} {
    global block removed_fill
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set best {}
    set best_distance 1e30
    foreach run [fill_runs] {
        lassign $run run_y orient low high
        if {$high - $low < $width + 2 * $site} {
            continue
        }
        set sites [expr {min(max(round(double($x - $low) / $site), 1), ($high - $low - $width) / $site - 1)}]
        set cell_x [expr {$low + $sites * $site}]
        set distance [expr {abs($cell_x - $x) + abs($run_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $cell_x $run_y $orient]
        }
    }
    lassign $best cell_x cell_y orient
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] fill_x fill_y
        set fill_end [expr {$fill_x + [[$inst getMaster] getWidth]}]
        if {$fill_y == $cell_y && $fill_end > $cell_x && $fill_x < $cell_x + $width} {
            lappend removed_fill [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    return $best
}

proc place_new_cell {inst x y} {
    lassign [clear_fill_near $x $y [[$inst getMaster] getWidth]] cell_x cell_y orient
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
}

# Inverted test_mode, a few microns along the edge from the port's pin and two rows in
set removed_fill {}
set touched_nets {}
set test_mode_port [$block findBTerm test_mode]
set test_mode_net [$test_mode_port getNet]
lappend touched_nets $test_mode_net
set hold_net [odb::dbNet_create $block sram_hold_n]
$hold_net setSigType SIGNAL
set inverter [odb::dbInst_create $block $inverter_master sram_hold_inverter]
[$inverter findITerm A] connect $test_mode_net
[$inverter findITerm Y] connect $hold_net
set pin_box [$test_mode_port getBBox]
place_new_cell $inverter [expr {[$pin_box xMin] + [dbu 4.0]}] [expr {[$pin_box yMin] - 2 * $row_height}]
lappend touched_nets $hold_net

# An AND gate on each SRAM enable, beside its pin, on the side of the SRAM where the pin lies
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        lappend srams $inst
    }
}
set index 0
foreach sram $srams {
    set sram_box [$sram getBBox]
    set sram_middle [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}]
    foreach pin_name {ce_in we_in} {
        set pin [$sram findITerm $pin_name]
        set enable_net [$pin getNet]
        lassign [$pin getAvgXY] found pin_x pin_y
        set gate [odb::dbInst_create $block $gate_master sram_hold_gate_$index]
        set gated_net [odb::dbNet_create $block sram_hold_$index]
        $gated_net setSigType SIGNAL
        $pin disconnect
        [$gate findITerm A] connect $enable_net
        [$gate findITerm B] connect $hold_net
        [$gate findITerm Y] connect $gated_net
        $pin connect $gated_net
        set gap [expr {2 * $row_height}]
        if {$pin_x > $sram_middle} {
            set x [expr {[$sram_box xMax] + $gap}]
        } else {
            set x [expr {[$sram_box xMin] - $gap - [$gate_master getWidth]}]
        }
        place_new_cell $gate $x $pin_y
        lappend touched_nets $enable_net $gated_net
        puts "ECO SRAM hold: [$sram getName]/$pin_name on [$enable_net getName] through [$gate getName]"
        incr index
    }
}
set new_cells [expr {$index + 1}]
puts "ECO SRAM hold: $new_cells cells added, [llength $removed_fill] fill cells taken out"

# Each new cell stands on sites that fill cells held, so no other cell moves and no legalizer runs
global_route -start_incremental
check_placement -verbose
foreach inst [$block getInsts] {
    if {[string match sram_hold_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts [format "ECO SRAM hold: %s at %.3f %.3f" [$inst getName] [microns $x] [microns $y]]
    }
}

# The nets whose pins changed lose their wires and are routed again
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
connect_supplies

# The router moves the wires of neighbouring nets to make way for new ones. To hold them, every other routed net
# whose wire comes near a touched net's guides becomes a special net during the route, with its shapes as special
# wires, which the router leaves alone; afterwards the special wires go and each held net takes its own wire back.
# The margin around the guides is wider than any spacing rule of the signal layers.
set margin [dbu 2.0]
set regions {}
foreach net $touched_nets {
    set region {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {![llength $region]} {
            set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $region x0 y0 x1 y1
            set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    if {[llength $region]} {
        lassign $region x0 y0 x1 y1
        lappend regions [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
}
set neighbours {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $touched_nets} {
        continue
    }
    set box [[$net getWire] getBBox]
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            lappend neighbours $net
            break
        }
    }
}

proc hold_nets {nets} {
    global held_wires
    set held_wires [dict create]
    set count 0
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net $nets {
        set wire [$net getWire]
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set via_box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$via_box xMin]}] \
                    [expr {[$shape yMin] - [$via_box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
            incr count
        }
        $wire detach
        $net setSpecial
        dict set held_wires [$net getName] [list $net $wire $special]
    }
    return $count
}

proc release_nets {} {
    global held_wires
    dict for {name held} $held_wires {
        lassign $held net wire special
        odb::dbSWire_destroy $special
        $net clearSpecial
        $wire attach $net
    }
    set held_wires [dict create]
}

# Violations of a router report: {net names} and the box in database units
proc report_violations {file} {
    set violations {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            set nets [regsub -all {net:} [lsearch -all -inline [split [string trim $sources]] net:*] {}]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend violations [list $nets [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
        }
    }
    close $channel
    return $violations
}

# Routes the touched nets with every neighbour held but those named free, then checks the rules with the held wires
# back in place
proc route_touched {free} {
    global neighbours touched_nets bottom_layer top_layer results
    set held [lmap net $neighbours {expr {$net in $free ? [continue] : $net}}]
    set shapes [hold_nets $held]
    puts "ECO SRAM hold: [llength $held] neighbouring nets held with $shapes shapes, [llength $free] free"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $results/reports/9_eco_drc.rpt -verbose 1
    release_nets
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -check_only \
        -output_drc $results/reports/9_eco_check.rpt -verbose 1
    return [report_violations $results/reports/9_eco_check.rpt]
}

set free {}
set violations [route_touched $free]

# Where a new wire found no legal way past held wires, the neighbours within a micron of each violation are freed,
# and the touched nets in it are routed again. The lane's test_mode pin, on M5 at the top edge, sits above a staging
# SRAM's corner in the margin over the rows, where a lane port net of release 1.0 holds every M4 and M6 track within
# reach of it, so one of them must make way.
if {[llength $violations]} {
    set reach [dbu 1.0]
    foreach violation $violations {
        lassign $violation names x0 y0 x1 y1
        foreach name $names {
            set net [$block findNet $name]
            if {$net in $touched_nets && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        foreach net $neighbours {
            if {$net in $free} {
                continue
            }
            set box [[$net getWire] getBBox]
            if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach || [$box yMax] < $y0 - $reach ||
                [$box yMin] > $y1 + $reach} {
                continue
            }
            set shape [odb::dbShape]
            set shapes [odb::dbWireShapeItr]
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
                if {[$shape xMax] >= $x0 - $reach && [$shape xMin] <= $x1 + $reach && [$shape yMax] >= $y0 - $reach &&
                    [$shape yMin] <= $y1 + $reach} {
                    lappend free $net
                    break
                }
            }
        }
    }
    puts "ECO SRAM hold: [llength $violations] violations after the first route, [llength $free] neighbours freed"
    global_route -start_incremental
    global_route -end_incremental
    set violations [route_touched $free]
}
puts "ECO SRAM hold: [llength $violations] violations with every wire in place"
if {[llength $violations]} {
    error "the ECO's route leaves [llength $violations] violations, listed in $results/reports/9_eco_check.rpt"
}
puts "ECO SRAM hold: [llength $touched_nets] touched nets routed again: [join [lmap net $touched_nets {$net getName}] { }]"
save_stage 9_eco

# Antennas on the new wires
check_antennas

# Timing on the extracted wires, and the electrical limits with the test ports free
extract_parasitics -for_timing
report_stage_figures 9_eco
foreach sram $srams {
    foreach pin_name {ce_in we_in} {
        set pin [get_pins [$sram getName]/$pin_name]
        puts [format "ECO SRAM hold: %s/%s setup %.1f ps at SS, hold %.1f ps at FF" [$sram getName] $pin_name \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
with_electrical_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts "Time ECO SRAM hold: [expr {[clock seconds] - $start}] s"
