# Floorplan targets of the plan, held against a placed level and the flow's settings

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL: $text"
}
proc pass {text} {
    puts "pass: $text"
}
proc stop {text} {
    puts "FAIL: $text"
    exit 1
}

# Targets of the plan
set lane_utilization 0.54
set lane_utilization_tolerance 0.02
set lane_top_layer M6
set top_top_layer M7
set keepout_size 25.0
set keepout_top_layer M7
set max_channel 12.0
# Share of the band between the lanes and the SRAMs that cells may take, so that the buses keep their tracks
set band_utilization 0.10

# Inputs: CHECK_LEVEL, CHECK_DEF and at the top CHECK_BLOCK_LEFS. A missing or unreadable one fails the check.
foreach name {CHECK_LEVEL CHECK_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set level $::env(CHECK_LEVEL)
if {$level ni {tlsrx_lane tlsrx_top}} {
    stop "unknown level $level"
}
set def_file $::env(CHECK_DEF)
set settings_file flow/$level/settings.tcl
# A speed grade's own settings
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    set settings_file $::env(CHECK_SETTINGS)
}
foreach file [list $def_file $settings_file] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
if {[catch {source $settings_file} message]} {
    stop "cannot read $settings_file: $message"
}

set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x256.lef
if {$level eq "tlsrx_top"} {
    if {![info exists ::env(CHECK_BLOCK_LEFS)]} {
        stop "CHECK_BLOCK_LEFS is not set"
    }
    set lefs [concat $lefs $::env(CHECK_BLOCK_LEFS)]
}
foreach lef $lefs {
    if {![file readable $lef] || [catch {read_lef $lef} message]} {
        stop "cannot read $lef"
    }
}
if {[catch {read_def $def_file} message]} {
    stop "cannot read $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    stop "$def_file holds no placed design"
}

proc um {value} {
    expr {double($value) / [$::block getDbUnitsPerMicron]}
}
proc layer_number {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Edge of each placed pin, and its span along that edge
set die [$block getDieArea]
proc pin_place {bterm} {
    set die $::die
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMax] >= [$die yMax]} {
            return [list top [um $x]]
        }
        if {[$box yMin] <= [$die yMin]} {
            return [list bottom [um $x]]
        }
        if {[$box xMin] <= [$die xMin]} {
            return [list left [um $y]]
        }
        if {[$box xMax] >= [$die xMax]} {
            return [list right [um $y]]
        }
        return [list inside 0]
    }
    return [list none 0]
}
proc signal_bterms {patterns} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

# Pins of the patterns lie on one edge, and within a span along it if one is given
proc check_pins {what patterns edge {low ""} {high ""}} {
    set bterms [signal_bterms $patterns]
    if {![llength $bterms]} {
        fault "$what: no pin matches $patterns"
        return
    }
    set wrong {}
    foreach bterm $bterms {
        lassign [pin_place $bterm] side along
        if {$side ne $edge || ($low ne "" && ($along < $low || $along > $high))} {
            lappend wrong "[$bterm getName] ($side [format %.1f $along])"
        }
    }
    if {[llength $wrong]} {
        fault "$what: [llength $wrong] of [llength $bterms] pins off the $edge edge span, first [lrange $wrong 0 4]"
    } else {
        set span [expr {$low eq "" ? "" : [format " between %.1f and %.1f um" $low $high]}]
        pass "$what: [llength $bterms] pins on the $edge edge$span"
    }
}

proc macros_of {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
proc orientation_check {what insts orientation} {
    foreach inst $insts {
        if {[$inst getOrient] ne $orientation} {
            fault "$what: [$inst getName] is [$inst getOrient], not $orientation"
            return
        }
    }
    pass "$what: [llength $insts] in $orientation"
}
proc span_of {insts} {
    set low 1e12
    set high -1e12
    foreach inst $insts {
        set box [$inst getBBox]
        set low [expr {min($low, [um [$box xMin]])}]
        set high [expr {max($high, [um [$box xMax]])}]
    }
    list $low $high
}

# Unit centroids. A unit's cells are found as the floorplan finds them (its registers by name and the logic that
# feeds them alone), and their centroid, weighted by cell area, must lie in the unit's planned area. Each area is
# {unit description left bottom right top} in microns; a unit in the optional list may have no cells.
source flow/regions.tcl
proc check_units {areas {optional {}}} {
    set members [unit_cells [lmap area $areas {lindex $area 0}]]
    foreach area $areas {
        lassign $area unit what left bottom right top
        set insts [dict get $members $unit]
        if {![llength $insts]} {
            if {$unit ni $optional} {
                fault "$unit: no cells found"
            }
            continue
        }
        set sum 0.0
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            set master [$inst getMaster]
            set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            set box [$inst getBBox]
            set sum [expr {$sum + $cell_area}]
            set sum_x [expr {$sum_x + $cell_area * [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            set sum_y [expr {$sum_y + $cell_area * [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        }
        set x [expr {$sum_x / $sum}]
        set y [expr {$sum_y / $sum}]
        set text [format "%s: %d cells, centroid (%.1f, %.1f) um" $unit [llength $insts] $x $y]
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
            fault [format "%s, outside %s (%.1f to %.1f by %.1f to %.1f um)" $text $what $left $right $bottom $top]
        } else {
            pass "$text, $what"
        }
    }
}

# Routing layers: the flow's top signal layer and every supply pin within the level's limit
proc check_layers {limit} {
    set top_signal [lindex [split $::signal_layers -] 1]
    if {[layer_number $top_signal] > [layer_number $limit]} {
        fault "routing: the flow routes signals up to $top_signal, above $limit"
    } elseif {$::top_routing_layer ne $limit} {
        fault "routing: the flow's top routing layer is $::top_routing_layer, not $limit"
    } else {
        pass "routing: signals on $::signal_layers, top layer $limit"
    }
    foreach bterm [$::block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $limit] && [$bterm getSigType] ni {POWER GROUND}} {
                    fault "routing: pin [$bterm getName] on [$layer getName], above $limit"
                    return
                }
            }
        }
    }
}

if {$level eq "tlsrx_lane"} {
    # Utilization: cells with taps, plus macros, over the core
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {$used / $core_area}]
    if {abs($utilization - $lane_utilization) > $lane_utilization_tolerance + 1e-9} {
        fault [format "utilization %.1f%%, outside %.0f%% +- %.0f" [expr {100 * $utilization}] \
            [expr {100 * $lane_utilization}] [expr {100 * $lane_utilization_tolerance}]]
    } else {
        pass [format "utilization %.1f%% of a %.1f x %.1f um core" [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]]]
    }
    if {abs($target_utilization - $lane_utilization) > 1e-9} {
        fault "the flow's target utilization is $target_utilization, not $lane_utilization"
    }

    # SRAMs: staging columns at the north-west (MY), plaintext at the north-east (R0)
    set staging [macros_of "$staging_sram_pattern"]
    set plaintext [macros_of "$plaintext_sram_pattern"]
    if {[llength $staging] != 2 || [llength $plaintext] != 2} {
        fault "SRAMs: found [llength $staging] staging and [llength $plaintext] plaintext, not two each"
    } else {
        orientation_check "staging SRAMs" $staging MY
        orientation_check "plaintext SRAMs" $plaintext R0
        lassign [span_of $staging] staging_left staging_right
        lassign [span_of $plaintext] plaintext_left plaintext_right
        set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
        set half [um [expr {([$die yMin] + [$die yMax]) / 2}]]
        foreach inst [concat $staging $plaintext] {
            if {[um [[$inst getBBox] yMin]] < $half} {
                fault "SRAMs: [$inst getName] reaches into the south half"
            }
        }
        if {$staging_right > $middle || $plaintext_left < $middle} {
            fault "SRAMs: staging not west or plaintext not east of the middle"
        } else {
            pass "SRAMs: staging at the north-west, plaintext at the north-east"
        }
        # Pins: all on the north edge, record and context over staging, egress over plaintext
        check_pins "lane pins" {*} top
        check_pins "record and context pins" $staging_pins top $staging_left $staging_right
        check_pins "egress pins" $plaintext_pins top $plaintext_left $plaintext_right

        # Units: AES core between the SRAM columns in the north half, ingress and egress at the north corners
        # beside their pins, the hash engines and the tail unit in the south half
        set left [um [$die xMin]]
        set right [um [$die xMax]]
        set bottom [um [$die yMin]]
        set top [um [$die yMax]]
        set north_quarter [expr {$bottom + 0.75 * ($top - $bottom)}]
        set areas [list \
            [list u_aes "between the SRAM columns in the north half" $staging_right $half $plaintext_left $top] \
            [list u_ingress "the north-west corner" $left $north_quarter $middle $top] \
            [list u_egress "the north-east corner" $middle $north_quarter $right $top] \
            [list u_tail "the south half" $left $bottom $right $half]]
        foreach unit $hash_units {
            lappend areas [list $unit "the south half" $left $bottom $right $half]
        }
        check_units $areas [lrange $hash_units 1 end]
    }
    check_layers $lane_top_layer
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        set layers {}
        if {$bterm ne "NULL"} {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        if {[lsort -unique $layers] ne [list $supply_pin_layer] || $supply_pin_layer ne $lane_top_layer} {
            fault "supply pins of $net on [lsort -unique $layers], not on $lane_top_layer alone"
        } else {
            pass "supply pins of $net on $lane_top_layer"
        }
    }
} else {
    # Fuse keep-out: a blockage on every layer through M7 over the south-west 25 x 25 um, and nothing of ours in it
    set dbu [$block getDbUnitsPerMicron]
    set keepout [odb::Rect]
    $keepout init [$die xMin] [$die yMin] [expr {[$die xMin] + round($keepout_size * $dbu)}] \
        [expr {[$die yMin] + round($keepout_size * $dbu)}]
    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    set missing {}
    for {set level_number 1} {$level_number <= [layer_number $keepout_top_layer]} {incr level_number} {
        set name [[[ord::get_db_tech] findRoutingLayer $level_number] getName]
        if {$name ni $covered} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fault "keep-out: no blockage over the south-west $keepout_size um on [join $missing {, }]"
    } else {
        pass "keep-out: blocked on M1 to $keepout_top_layer"
    }
    set intruders {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} {
            lappend intruders [$inst getName]
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set layer [$box getTechLayer]
                } elseif {[$box getTechVia] ne "NULL"} {
                    set layer [[$box getTechVia] getBottomLayer]
                } else {
                    set layer [[$box getBlockVia] getBottomLayer]
                }
                if {[$layer getRoutingLevel] <= [layer_number $keepout_top_layer] && [overlaps $box $keepout]} {
                    lappend intruders "[$net getName] on [$layer getName]"
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] <= [layer_number $keepout_top_layer] && [overlaps $box $keepout]} {
                    lappend intruders "pin [$bterm getName]"
                }
            }
        }
    }
    if {[llength $intruders]} {
        fault "keep-out: [llength $intruders] cells, wires or pins inside, first [lrange $intruders 0 4]"
    } else {
        pass "keep-out: empty"
    }

    # Lanes: one row on the south edge, lane 0 at the west, channels of at most 12 um
    set lanes {}
    foreach name $lane_instances {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fault "lanes: $name is missing"
        } else {
            lappend lanes $inst
        }
    }
    if {[llength $lanes] == 4} {
        orientation_check "lanes" $lanes $lane_orientation
        set core [$block getCoreArea]
        set bottoms {}
        foreach inst $lanes {
            lappend bottoms [[$inst getBBox] yMin]
        }
        set bottoms [lsort -unique $bottoms]
        if {[llength $bottoms] != 1 || [lindex $bottoms 0] > [$core yMin]} {
            fault "lanes: not in one row on the south edge of the core (core from [um [$core yMin]] um)"
        } else {
            pass "lanes: one row on the south edge"
        }
        set widths {}
        set previous ""
        foreach inst $lanes {
            set box [$inst getBBox]
            if {$previous ne ""} {
                set channel [um [expr {[$box xMin] - [$previous xMax]}]]
                lappend widths [format %.2f $channel]
                if {$channel < 0 || $channel > $max_channel} {
                    fault [format "lanes: channel of %.2f um before [$inst getName], outside 0 to %.0f um" $channel $max_channel]
                }
            }
            set previous $box
        }
        if {[um [[[lindex $lanes 0] getBBox] xMin]] < $keepout_size} {
            fault "lanes: lane 0 reaches into the keep-out's columns"
        }
        pass "lanes: channels of [join $widths {, }] um"
        set band_top [[[lindex $lanes 0] getBBox] yMax]
        set band_left [[[lindex $lanes 0] getBBox] xMin]
        set band_right [[[lindex $lanes end] getBBox] xMax]
        set in_channels 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            if {[$box yMin] < $band_top && [$box xMax] > $band_left && [$box xMin] < $band_right} {
                incr in_channels
            }
        }
        if {$in_channels} {
            fault "lanes: $in_channels cells stand in the channels between the lanes"
        } else {
            pass "lanes: the channels are plain"
        }
        set lane1_right [um [[[lindex $lanes 1] getBBox] xMax]]
        set lane2_left [um [[[lindex $lanes 2] getBBox] xMin]]
        set lane_top [um [[[lindex $lanes 0] getBBox] yMax]]
    }
    if {$lane_orientation ne "R0"} {
        fault "the flow turns the lanes to $lane_orientation, which takes their pins off the north edge"
    }

    # Context SRAMs: two mirrored pairs under the north edge, either side of the centre line
    set srams {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros_of "*"]] {
        if {[[$inst getMaster] getName] eq $context_sram_master} {
            lappend srams $inst
        }
    }
    set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
    if {[llength $srams] != 4} {
        fault "context SRAMs: found [llength $srams], not four"
    } else {
        set pairs [list [lrange $srams 0 1] [lrange $srams 2 3]]
        set sides {}
        foreach pair $pairs {
            lassign $pair west east
            if {[[$west getBBox] xMax] > [[$east getBBox] xMin]} {
                lassign [list $east $west] west east
            }
            if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
                fault "context SRAMs: pair [$west getName], [$east getName] is not MY then R0, pins facing"
            }
            lassign [span_of $pair] low high
            lappend sides [expr {$high <= $centre ? "west" : ($low >= $centre ? "east" : "across")}]
            foreach inst $pair {
                if {[um [[$inst getBBox] yMax]] < [um [[$block getCoreArea] yMax]] - 1.0} {
                    fault "context SRAMs: [$inst getName] is not under the north edge"
                }
            }
        }
        if {[lsort $sides] ne {east west}} {
            fault "context SRAMs: the pairs are not either side of the centre line ($sides)"
        } else {
            pass "context SRAMs: two mirrored pairs either side of the centre line"
        }
        lassign [span_of $srams] sram_left sram_right
        lassign [span_of [lindex $pairs 0]] west_pair_left west_pair_right
        lassign [span_of [lindex $pairs 1]] east_pair_left east_pair_right
        set sram_bottom [um [[[lindex $srams 0] getBBox] yMin]]
        # The middle band of each pair's channel, clear of the band along each SRAM's pin edge
        set channel_bands {}
        foreach pair $pairs {
            lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair] west east
            lappend channel_bands [list [expr {[um [[$west getBBox] xMax]] + $sram_halo + $channel_pin_edge}] \
                [expr {[um [[$east getBBox] xMin]] - $sram_halo - $channel_pin_edge}]]
        }
    }

    # Units: dispatcher and merger at the west and east ends of the strip, the cache control, TAP, BIST control and
    # ring node between the SRAM pairs, whose gap stands over the channel between lanes 1 and 2, and in each pair's
    # channel the quarters of the dispatcher's row and the groups of the BIST compare that its SRAMs' read data feed
    if {[info exists lane_top] && [info exists sram_left]} {
        set gap [format "the gap between the SRAM pairs (%.1f to %.1f um)" $west_pair_right $east_pair_left]
        if {$lane1_right < $west_pair_right || $lane2_left > $east_pair_left} {
            fault [format "%s is not over the channel between lanes 1 and 2 (%.1f to %.1f um)" $gap $lane1_right \
                $lane2_left]
        } else {
            pass "$gap stands over the channel between lanes 1 and 2"
        }
        set left [um [$die xMin]]
        set right [um [$die xMax]]
        set top [um [$die yMax]]
        set between "between the SRAM pairs"
        set areas [list \
            [list u_dispatch "the strip's west end" $left $lane_top $west_pair_left $top] \
            [list u_merge "the strip's east end" $east_pair_right $lane_top $right $top] \
            [list u_ctx_cache $between $west_pair_right $lane_top $east_pair_left $top] \
            [list u_tap $between $west_pair_right $lane_top $east_pair_left $top] \
            [list u_bist_ctrl $between $west_pair_right $lane_top $east_pair_left $top] \
            [list u_ring_node $between $west_pair_right $lane_top $east_pair_left $top]]
        # Each register that only a pair's read data feeds, and each pair's refill copy, in its channel's middle band
        foreach units [list $west_channel_units $east_channel_units] band $channel_bands side {west east} {
            lassign $band band_left band_right
            foreach unit $units {
                lappend areas [list $unit [format "the middle of the %s pair's channel (%.1f to %.1f um)" $side \
                    $band_left $band_right] $band_left $sram_bottom $band_right $top]
            }
        }
        check_units $areas

        # Bus band between the lanes and the SRAMs: cells there take the tracks that the buses need
        set band [odb::Rect]
        $band init [expr {round($sram_left * $dbu)}] [expr {round($lane_top * $dbu)}] \
            [expr {round($sram_right * $dbu)}] [expr {round($sram_bottom * $dbu)}]
        set taken 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            # Fill of a final layout takes no tracks
            if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x > [$band xMin] && $x < [$band xMax] && $y > [$band yMin] && $y < [$band yMax]} {
                set taken [expr {$taken + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
        set share [expr {$taken / ([um [$band dx]] * [um [$band dy]])}]
        set text [format "bus band under the SRAMs (%.1f to %.1f um by %.1f to %.1f um): cells take %.1f%%" $sram_left \
            $sram_right $lane_top $sram_bottom [expr {100 * $share}]]
        if {$share > $band_utilization} {
            fault [format "%s, over %.0f%%" $text [expr {100 * $band_utilization}]]
        } else {
            pass $text
        }
    }

    # Pins by edge
    if {[info exists lane_top]} {
        check_pins "receive pins" $west_pins left $lane_top [um [$die yMax]]
        check_pins "egress pins" $east_pins right $lane_top [um [$die yMax]]
        check_pins "ring pins" $south_pins bottom $lane1_right $lane2_left
    }
    if {[info exists sram_left]} {
        check_pins "context manager pins" $north_pins top $sram_left $sram_right
        check_pins "JTAG and scan pins" $north_west_pins top 0 $sram_left
        check_pins "clock, reset and test mode pins" $north_middle_pins top [expr {$centre - 20}] [expr {$centre + 20}]
    }
    check_layers $top_top_layer
}

# The final layout's check goes on from here
if {[info exists final_layout]} {
    return
}

if {[llength $faults]} {
    puts "check_floorplan $level: [llength $faults] faults"
    exit 1
}
puts "check_floorplan $level: all targets met"
