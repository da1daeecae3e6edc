# Grid-only static IR drop of one level at the workload's estimated power

source flow/setup.tcl
source flow/$level/settings.tcl
load_design $::env(IR_DATABASE)
set block [ord::get_db_block]

# Layer resistances: the kit's wire values from load_design, which leave M8 and M9 without any, and the values of
# the kit's extraction rules for those two
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Layers named in IR_IDEAL_LAYERS get almost no resistance, to show which layers carry the drop
if {[info exists ::env(IR_IDEAL_LAYERS)]} {
    foreach layer_name $::env(IR_IDEAL_LAYERS) {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {[$layer getType] eq "CUT"} {
            set_layer_rc -via $layer_name -resistance 1e-9
        } else {
            set_layer_rc -layer $layer_name -resistance 1e-9
        }
    }
}

# Supply of the typical corner
set supply_voltage 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Workload power at the upper estimate: every SRAM at its stated power and 150 mW of logic, which the lanes
# and the top share by standard-cell area
set logic_power 0.150
set sram_power {fakeram_256x64 0.004 fakeram7_256x256 0.009}

# Standard-cell area and macros of a level, from its placed DEF
proc def_contents {def_file} {
    set area 0.0
    set macros {}
    set in_components 0
    set file [open $def_file]
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set in_components 1
            continue
        }
        if {!$in_components} {
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
            continue
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master ne "NULL" && [$master getType] eq "CORE"} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        } elseif {$master eq "NULL" || [$master isBlock]} {
            lappend macros $master_name
        }
    }
    close $file
    return [list $area $macros]
}

lassign [def_contents $::env(IR_LANE_DEF)] lane_cell_area lane_macros
lassign [def_contents $::env(IR_TOP_DEF)] top_cell_area top_macros
set lane_count [llength [lsearch -all $top_macros tlsrx_lane]]
set logic_area [expr {$lane_count * $lane_cell_area + $top_cell_area}]
set lane_logic_power [expr {$logic_power * $lane_cell_area / $logic_area}]
set top_logic_power [expr {$logic_power * $top_cell_area / $logic_area}]
set lane_power $lane_logic_power
foreach master_name $lane_macros {
    set lane_power [expr {$lane_power + [dict get $sram_power $master_name]}]
}
if {$level eq "tlsrx_lane"} {
    set level_logic_power $lane_logic_power
} else {
    set level_logic_power $top_logic_power
}
puts [format "Power: lane cells %.0f um2, top cells %.0f um2, lane %.1f mW (logic %.1f), top logic %.1f mW" \
    $lane_cell_area $top_cell_area [expr {$lane_power * 1e3}] [expr {$lane_logic_power * 1e3}] \
    [expr {$top_logic_power * 1e3}]]

# Instance powers: lanes and SRAMs whole, logic spread over the placed cells by area, unplaced cells at none.
# Before placement only the taps are placed, so the logic then sits on them in lumps.
set placed_cells {}
set placed_area 0.0
set macro_count 0
set total_power 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {$master_name eq "tlsrx_lane"} {
        set power $lane_power
        incr macro_count
    } elseif {[dict exists $sram_power $master_name]} {
        set power [dict get $sram_power $master_name]
        incr macro_count
    } elseif {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        set power 0.0
    } else {
        lappend placed_cells $inst
        set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight]}]
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total_power [expr {$total_power + $power}]
}
foreach inst $placed_cells {
    set master [$inst getMaster]
    set power [expr {$level_logic_power * [$master getWidth] * [$master getHeight] / $placed_area}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
set total_power [expr {$total_power + $level_logic_power}]
puts [format "Power: %.1f mW over %d placed cells and %d macros" [expr {$total_power * 1e3}] \
    [llength $placed_cells] $macro_count]

# Centres of the supply straps on a layer, each as {centre net}, sorted
proc strap_centres {layer_name} {
    set centres {}
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
                    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                } else {
                    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                lappend centres [list [microns $centre] $net_name]
            }
        }
    }
    return [lsort -real -index 0 $centres]
}

# Bumps: one on each site of the chip's grid, the sites at the bump pitch from half a pitch in from the die's
# south-west corner, with VDD on that corner's site and the nets alternating along every row and column. A bump
# feeds every M9 node of its net under its pad, so its width counts. The chip's pad size is not known yet, and
# 16 um square is assumed.
set pad_size 16.0
if {[info exists ::env(IR_PAD_SIZE)]} {
    set pad_size $::env(IR_PAD_SIZE)
}
if {[info exists bump_pitch]} {
    set columns [strap_centres M9]
    set die [$block getDieArea]
    foreach net_name {VDD VSS} {
        set bumps($net_name) {}
        set fewest_straps($net_name) ""
    }
    set column 0
    for {set x [expr {$bump_pitch / 2.0}]} {$x < [microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
        set row 0
        for {set y [expr {$bump_pitch / 2.0}]} {$y < [microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
            set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]

            # Straps of its net under the pad
            set straps 0
            foreach strap $columns {
                lassign $strap centre strap_net
                if {$strap_net eq $net_name && abs($centre - $x) <= $pad_size / 2.0} {
                    incr straps
                }
            }
            if {$straps == 0} {
                error [format "no %s M9 strap under the bump at %.2f %.2f" $net_name $x $y]
            }
            if {$fewest_straps($net_name) eq "" || $straps < $fewest_straps($net_name)} {
                set fewest_straps($net_name) $straps
            }
            lappend bumps($net_name) [list $x $y]
            incr row
        }
        incr column
    }
    foreach net_name {VDD VSS} {
        set volts [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
        set file [open $results/$level.$net_name.bumps w]
        foreach bump $bumps($net_name) {
            puts $file [format "%.3f, %.3f, %.1f, %.3f" {*}$bump $pad_size $volts]
        }
        close $file
        puts "Bumps: [llength $bumps($net_name)] on $net_name, pad $pad_size um, at least $fewest_straps($net_name) M9 straps\
            of the net under each"
    }
}

# Drop on each rail against the level's share of the limit. A level without bumps is fed along its supply pins,
# as its parent's straps will feed it.
set drop_share [dict get {tlsrx_top 2.0 tlsrx_lane 0.4} $level]
foreach net_name {VDD VSS} {
    set voltage_file $results/$level.$net_name.voltage.csv
    set options [list -net $net_name -voltage_file $voltage_file -error_file $results/$level.$net_name.faults]
    if {[info exists bump_pitch]} {
        lappend options -vsrc $results/$level.$net_name.bumps
    } else {
        lappend options -source_type FULL
    }
    analyze_power_grid {*}$options

    # Worst instance on the rail
    set reference [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
    set worst_drop 0.0
    set worst_instance ""
    set file [open $voltage_file]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance_name - - - - voltage
        set drop [expr {abs($reference - $voltage)}]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst_instance $instance_name
        }
    }
    close $file
    set drop_percent [expr {100.0 * $worst_drop / $supply_voltage}]
    puts [format "Drop: %s worst %.2f mV, %.2f%% of %.2f V, at %s, share %.1f%% %s" $net_name \
        [expr {$worst_drop * 1e3}] $drop_percent $supply_voltage $worst_instance $drop_share \
        [expr {$drop_percent <= $drop_share ? "met" : "exceeded"}]]
}
