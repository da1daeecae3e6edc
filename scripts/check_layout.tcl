# Physical targets of the plan, held against the final layout of a level

# The floorplan check first, on the same layout and inputs, then the targets that only the routed level shows
set final_layout 1
source scripts/check_floorplan.tcl

# Targets of the plan
set slvt_limit 0.28
set hold_buffer_limit 0.08
# Pin edges of the plan's port table, held against the groups that the flow places
set plan_pin_edges {rx_* left tx_* right cm_* top ring_* bottom jtag_* top scan_* top}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
proc percent {share} {
    format %.2f%% [expr {100.0 * $share}]
}

# The level must be routed: a placed DEF has no signal wires
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$routed_nets == 0} {
    fault "$def_file holds no routed signal net"
} else {
    pass "$routed_nets routed signal nets"
}

# Logic cells: every standard cell but fill, decap and taps
set logic_cells {}
set logic_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lappend logic_cells $inst
    set logic_area [expr {$logic_area + [cell_area $inst]}]
}
if {![llength $logic_cells]} {
    stop "$def_file holds no logic cells"
}

# Threshold voltage: SLVT at most 28% of the logic cells, by count and by area
set slvt_count 0
set slvt_area 0.0
foreach inst $logic_cells {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        stop "cannot tell the threshold voltage of [$inst getName] ($name)"
    }
    if {$vt eq "SL"} {
        incr slvt_count
        set slvt_area [expr {$slvt_area + [cell_area $inst]}]
    }
}
set count_share [expr {double($slvt_count) / [llength $logic_cells]}]
set area_share [expr {$slvt_area / $logic_area}]
set text [format "SLVT: %d of %d logic cells (%s), %.1f of %.1f um2 (%s)" $slvt_count [llength $logic_cells] \
    [percent $count_share] $slvt_area $logic_area [percent $area_share]]
if {$count_share > $slvt_limit || $area_share > $slvt_limit} {
    fault "$text, over [percent $slvt_limit]"
} else {
    pass "$text, at most [percent $slvt_limit]"
}

# Hold buffers: hold repair names the buffers that it adds hold<number>. A buffer is on an SRAM input net when it
# drives an SRAM pin, directly or through further hold buffers, so the walk goes back from the SRAM inputs.
set hold_buffers [dict create]
foreach inst $logic_cells {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict set hold_buffers $inst other
    }
}
set queue {}
foreach inst $macros {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
    foreach iterm [[lindex $queue $next] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![dict exists $hold_buffers $inst] || [dict get $hold_buffers $inst] eq "sram"} {
            continue
        }
        dict set hold_buffers $inst sram
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
}
set hold_counts [dict create sram 0 other 0]
set hold_areas [dict create sram 0.0 other 0.0]
dict for {inst kind} $hold_buffers {
    dict incr hold_counts $kind
    dict set hold_areas $kind [expr {[dict get $hold_areas $kind] + [cell_area $inst]}]
}
set hold_share [expr {([dict get $hold_areas sram] + [dict get $hold_areas other]) / $logic_area}]
set text [format "hold buffers: %d on SRAM input nets (%.2f um2), %d elsewhere (%.2f um2), %s of the logic cell area" \
    [dict get $hold_counts sram] [dict get $hold_areas sram] [dict get $hold_counts other] \
    [dict get $hold_areas other] [percent $hold_share]]
if {$hold_share >= $hold_buffer_limit} {
    fault "$text, not under [percent $hold_buffer_limit]"
} else {
    pass "$text, under [percent $hold_buffer_limit]"
}

# Halo: no cell, fill included, within the flow's halo of a macro
set halo [expr {round($sram_halo * $dbu)}]
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend halo_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach halo_box $halo_boxes {
        lassign $halo_box macro_name left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            lappend intruders "[$inst getName] by $macro_name"
        }
    }
}
if {[llength $intruders]} {
    fault "halo: [llength $intruders] cells within $sram_halo um of a macro, first [lrange $intruders 0 4]"
} else {
    pass "halo: no cell within $sram_halo um of the [llength $macros] macros"
}

# Distances from the core's edges, in microns, of a group of instances
proc edge_gaps {insts} {
    lassign {1e12 1e12 -1e12 -1e12} left bottom right top
    foreach inst $insts {
        set box [$inst getBBox]
        set left [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
    }
    list [um [expr {$left - [$::core xMin]}]] [um [expr {$bottom - [$::core yMin]}]] \
        [um [expr {[$::core xMax] - $right}]] [um [expr {[$::core yMax] - $top}]]
}

if {$level eq "tlsrx_lane"} {
    # Channels: each SRAM column stands in its corner, against its side of the core and within a row of the north
    # edge, so no strip too narrow for cells is left beside it
    if {[llength $staging] == 2 && [llength $plaintext] == 2} {
        set west [tcl::mathfunc::max {*}[lmap inst $staging {lindex [edge_gaps [list $inst]] 0}]]
        set east [tcl::mathfunc::max {*}[lmap inst $plaintext {lindex [edge_gaps [list $inst]] 2}]]
        set staging_north [lindex [edge_gaps $staging] 3]
        set plaintext_north [lindex [edge_gaps $plaintext] 3]
        set text [format "SRAM columns: %.2f um from the west edge, %.2f um from the east edge, %.2f and %.2f um\
            below the north edge, the AES channel %.2f um wide" $west $east $staging_north $plaintext_north \
            [expr {$plaintext_left - $staging_right}]]
        if {$west > 0.001 || $east > 0.001 || $staging_north >= $row_height || $plaintext_north >= $row_height} {
            fault "$text, not in the north corners"
        } else {
            pass "$text"
        }
    }

    # Utilization as the plan counts it is judged above. For comparison, the standard cells alone over the core
    # less the macros.
    set cell_total 0.0
    set macro_total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_total [expr {$macro_total + [cell_area $inst]}]
        } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
            set cell_total [expr {$cell_total + [cell_area $inst]}]
        }
    }
    set free_core [expr {[um [$core dx]] * [um [$core dy]] - $macro_total}]
    puts [format "note: standard cells with taps over the core less the macros: %.1f of %.1f um2, %.1f%%" \
        $cell_total $free_core [expr {100.0 * $cell_total / $free_core}]]

    if {$pin_edge ne "top"} {
        fault "pins: the flow places the lane's pins on the $pin_edge edge, not the north edge"
    }
} else {
    # Channels beside the lane row: the row stands on the core's south edge, so the channels at its ends run from
    # lane 0 to the core's west edge (the fuse keep-out in its south) and from lane 3 to the east edge. Like the
    # channels between the lanes they hold no cell, up to the halo above the lanes.
    if {[llength $lanes] == 4} {
        lassign [edge_gaps [lrange $lanes 0 0]] west
        lassign [edge_gaps [lrange $lanes end end]] - - east
        set keepout_gap [expr {[um [[[lindex $lanes 0] getBBox] xMin]] - $keepout_size}]
        set band_top [expr {[[[lindex $lanes 0] getBBox] yMax] + round($sram_halo * $dbu)}]
        set in_row 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [[$inst getBBox] yMin] < $band_top} {
                incr in_row
            }
        }
        set text [format "lane row: %.2f um from the west edge (%.2f um from the keep-out), %.2f um from the east\
            edge" $west $keepout_gap $east]
        if {$in_row} {
            fault "$text, $in_row cells in the row's band"
        } else {
            pass "$text, no cell in the row's band"
        }
    }

    # Channels of the strip: each SRAM pair's logic channel, the band of buses under the SRAMs and the strip's
    # height. The plan gives these as about 16 and 100 um and states no limit, so they are reported.
    if {[info exists pairs] && [info exists lane_top]} {
        foreach pair $pairs {
            set boxes [lsort -real -index 0 [lmap inst $pair {list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]}]]
            puts [format "note: logic channel of %s: %.2f um" [join [lmap inst $pair {$inst getName}] " and "] \
                [expr {[lindex $boxes 1 0] - [lindex $boxes 0 1]}]]
        }
        puts [format "note: bus band under the SRAMs %.2f um high, strip %.2f um high" \
            [expr {$sram_bottom - $lane_top}] [expr {[um [$core yMax]] - $lane_top}]]
    }

    # Pins: the flow's groups keep the plan's edges, and every signal pin falls in one of them
    set groups [list $west_pins left $east_pins right $north_pins top $south_pins bottom $north_west_pins top \
        $north_middle_pins top]
    dict for {pattern edge} $plan_pin_edges {
        set found ""
        foreach {patterns group_edge} $groups {
            if {$pattern in $patterns} {
                set found $group_edge
            }
        }
        if {$found ne $edge} {
            fault "pins: the flow places $pattern on the [expr {$found eq "" ? "no" : $found}] edge, not the plan's $edge edge"
        }
    }
    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set grouped 0
        foreach {patterns group_edge} $groups {
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]]} {
                    set grouped 1
                }
            }
        }
        if {!$grouped} {
            lappend unplaced [$bterm getName]
        }
    }
    if {[llength $unplaced]} {
        fault "pins: [llength $unplaced] pins in no group of the plan, first [lrange $unplaced 0 4]"
    } else {
        pass "pins: every signal pin in a group on the plan's edge"
    }

    # Fuse keep-out: no signal wire or via of the routed nets on M1 to M7
    set keepout_limit [expr {round($keepout_size * $dbu)}]
    set keepout_top_level [layer_number $keepout_top_layer]
    set inside {}
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set walker [odb::dbWirePathItr]
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box xMin] >= [$die xMin] + $keepout_limit || [$box yMin] >= [$die yMin] + $keepout_limit} continue
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                if {[$layer getRoutingLevel] <= $keepout_top_level} {
                    lappend inside "[$net getName] on [$layer getName]"
                }
            }
        }
    }
    if {[llength $inside]} {
        fault "keep-out: [llength $inside] signal wires inside, first [lrange $inside 0 4]"
    } else {
        pass "keep-out: no signal wire of $routed_nets routed nets inside"
    }
}

if {[llength $faults]} {
    puts "check_layout $level: [llength $faults] faults"
    exit 1
}
puts "check_layout $level: all targets met"
