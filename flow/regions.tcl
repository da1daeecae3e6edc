# Placement regions of the units, shared by the floorplans, global placement and the floorplan check

# Flops, latches and clock gates all have a CLK pin, and no other cell of the kit has one
proc clocked {master} {
    expr {[$master findMTerm CLK] ne "NULL"}
}

# Cells of each unit by instance-name prefix, where a unit is a module instance or one register bus of it
# (u_dispatch.u_lane_port takes the lane port, u_ctx_cache.seq_word takes seq_word[0] and the rest), or a range of a
# bus's bits, written BUS@LOW-HIGH (u_dispatch.row@0-511 takes row[0] to row[511]). Synthesis flattens the logic and keeps names only on
# registers, so a gate joins a unit when the registers that its output reaches through logic all belong to that
# unit. Gates that also reach another unit, the level's own registers, an output port or a macro's input join none,
# so that the logic at a lane's or an SRAM's pins stays free to sit beside them. Macros and taps join none either.
proc unit_cells {units} {
    set block [ord::get_db_block]
    set owners [concat $units [list ""]]
    set claims [dict create]
    set named [dict create]
    set drivers [dict create]
    set members [dict create]
    foreach unit $owners {
        dict set members $unit {}
    }

    # Named cells of each unit, by the longest prefix that matches, and the starts of the search: every register,
    # output port and macro input
    set starts [dict create]
    foreach unit $owners {
        dict set starts $unit {}
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set owner ""
        set name [$inst getName]
        foreach unit $units {
            # A bus's bits, whose brackets the database may keep escaped
            set base $unit
            set low ""
            regexp {^(.*)@([0-9]+)-([0-9]+)$} $unit -> base low high
            set bus [expr {[string first "$base\\\[" $name] == 0 || [string first "$base\[" $name] == 0}]
            if {$low ne ""} {
                set bus [expr {$bus && [regexp {^\\?\[([0-9]+)\\?\]} [string range $name [string length $base] end] -> bit]}]
                set bus [expr {$bus && $bit >= $low && $bit <= $high}]
                set prefix 0
            } else {
                set prefix [string match $unit.* $name]
            }
            if {($prefix || $bus) && [string length $unit] > [string length $owner]} {
                set owner $unit
            }
        }
        if {$owner ne ""} {
            dict lappend members $owner $inst
            dict set named $inst $owner
            dict lappend starts $owner $inst
        } elseif {[clocked $master]} {
            dict lappend starts "" $inst
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            dict lappend starts "" [list net [$bterm getNet]]
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict lappend starts "" [list net [$iterm getNet]]
            }
        }
    }

    # Back through the logic from each owner's starts; a gate reached by a second owner is shared
    foreach owner $owners {
        set seen [dict create]
        set queue {}
        foreach start [dict get $starts $owner] {
            if {[lindex $start 0] eq "net"} {
                lappend queue [lindex $start 1]
                continue
            }
            set clocked_start [clocked [$start getMaster]]
            foreach iterm [$start getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {$clocked_start && [[$iterm getMTerm] getName] eq "CLK"} continue
                lappend queue [$iterm getNet]
            }
        }
        for {set next 0} {$next < [llength $queue]} {incr next} {
            set net [lindex $queue $next]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            if {[$net getSigType] in {POWER GROUND}} continue
            if {![dict exists $drivers $net]} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                        break
                    }
                }
                dict set drivers $net $driver
            }
            set gate [dict get $drivers $net]
            if {$gate eq ""} continue
            set master [$gate getMaster]
            if {[$master isBlock] || [clocked $master]} continue
            if {[dict exists $named $gate]} {
                # A named gate of another unit is one of its own starts
                if {[dict get $named $gate] ne $owner} continue
            } elseif {![dict exists $claims $gate]} {
                dict set claims $gate $owner
            } elseif {[dict get $claims $gate] ne $owner} {
                dict set claims $gate shared
            }
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet]
                }
            }
        }
    }

    # Gates claimed by exactly one unit join it
    dict for {gate claim} $claims {
        if {$claim in $units} {
            dict lappend members $claim $gate
        }
    }
    dict unset members ""
    return $members
}

# Area of a cell once the scan swap has given a plain flop its scan twin
proc scan_area {inst} {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavour]} {
        set twin [[ord::get_db] findMaster SDF$edge${drive}_$flavour]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc cells_area {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [scan_area $inst]}]
    }
    return $area
}

# Members of the named units that have cells, from the level's unit_members, and the room that they take at the
# level's region density
proc units_of {names} {
    global unit_members
    set units {}
    foreach name $names {
        if {[llength [dict get $unit_members $name]]} {
            dict set units $name [dict get $unit_members $name]
        }
    }
    return $units
}

proc room_of {names} {
    global region_density
    set area 0.0
    dict for {name insts} [units_of $names] {
        set area [expr {$area + [cells_area $insts]}]
    }
    expr {$area / $region_density}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# A region over the boxes, named for its first unit, with one group per unit named after the unit. Global placement
# holds a region's cells inside its boxes and every other cell outside them.
proc unit_region {boxes units} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block [lindex [dict keys $units] 0]]
    $region setRegionType INCLUSIVE
    set room 0.0
    foreach box $boxes {
        lassign $box left bottom right top
        odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
        set room [expr {$room + ($right - $left) * ($top - $bottom)}]
    }
    set area 0.0
    set count 0
    dict for {unit insts} $units {
        set group [odb::dbGroup_create $region $unit]
        foreach inst $insts {
            $group addInst $inst
        }
        set area [expr {$area + [cells_area $insts]}]
        incr count [llength $insts]
    }
    set box_text [join [lmap box $boxes {format "(%.2f %.2f %.2f %.2f)" {*}$box}] " "]
    puts [format "Region %s: %d cells, %.1f um2 in %.1f um2 (%.0f%%), %s" [join [dict keys $units] " and "] $count \
        $area $room [expr {100.0 * $area / $room}] $box_text]
}

# The scan swap replaces every flop by a new instance, which joins no group: put each unit's cells back in its group
proc refill_unit_groups {} {
    set block [ord::get_db_block]
    set groups {}
    foreach group [$block getGroups] {
        if {[$group getRegion] ne "NULL"} {
            dict set groups [$group getName] $group
        }
    }
    if {![dict size $groups]} {
        return
    }
    set added 0
    dict for {unit insts} [unit_cells [dict keys $groups]] {
        set group [dict get $groups $unit]
        foreach inst $insts {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr added
            }
        }
    }
    puts "Regions: $added cells put back into [dict size $groups] unit groups"
}

# Regions steer global placement alone. Detailed placement legalizes grouped cells inside their boxes apart from the
# rest, and on the lane it moved them up to 42 um, for 8% more wire and 55 ps less setup slack, so the regions go
# once global placement has spread the cells.
proc release_unit_regions {} {
    set block [ord::get_db_block]
    set count 0
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        incr count
    }
    puts "Regions: $count released after global placement"
}
