# ECO on the routed database: slew, capacitance and hold repaired on extracted wires, and only the touched nets
# routed again
# The estimates of global routing miss some long nets, chiefly those that cross an SRAM where no buffer can stand,
# and the router leaves them over the Liberty slew limit. This stage repairs them on the extracted wires of the
# routed layout, in rounds. Each round gives the cell that drives a net over the limit the strongest drive of its
# kind, or a strong buffer beside it where it has that already. The general repair of the design inserted weak
# buffers that missed the limit again and cost 70 ps of setup on an SRAM's address. With nothing to repair the stage
# copies the routed database.

source flow/route_setup.tcl
load_routed_stage $results/8_route.odb
set_routing_layers -signal $signal_layers -clock $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
set start [clock seconds]

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
# The stage's extraction and sign-off's differ by a few percent on a net, so slew is repaired to 5% under the
# cells' 320 ps limit. The replanned top's worst pin read 319.1 ps at sign-off with no margin here.
set_max_transition $eco_slew_limit [current_design]
report_stage_figures routed

# Pins over the slew or capacitance limit on the extracted wires, with the BIST select and the test ports free
proc electrical_misses {} {
    with_electrical_free {
        with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    }
    return [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text]
}

proc hold_short {} {
    global hold_margin
    expr {[sta::worst_slack -min -scene ff] < $hold_margin || [sta::worst_slack -min -scene ss] < $hold_margin}
}

# For the driver of each missed pin's net, the strongest drive of the same cell and threshold voltage. A driver
# that has it already, such as a gate whose family stops at x2, gets the strongest buffer beside it instead.
proc drive_repairs {misses} {
    set swaps [dict create]
    set buffered [dict create]
    foreach {line pin_name} $misses {
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} continue
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [get_cells -of_objects $driver]
            set master [get_property $inst ref_name]
            set flavour R
            set strongest $master
            if {[regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master -> base flavour]} {
                set best_drive 0
                foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
                    set name [get_name $cell]
                    if {[regexp "^${base}x(\\d+)f?_ASAP7_75t_$flavour\$" $name -> drive] && $drive > $best_drive} {
                        set best_drive $drive
                        set strongest $name
                    }
                }
            }
            if {$strongest ne $master} {
                dict set swaps [get_full_name $inst] $strongest
            } elseif {![string match BUFx16f* $master]} {
                dict set buffered [get_full_name $net] [list [get_full_name $driver] BUFx16f_ASAP7_75t_$flavour]
            }
        }
    }
    return [list $swaps $buffered]
}

set misses [electrical_misses]
puts "ECO: [expr {[llength $misses] / 2}] slew and capacitance misses on extracted wires, hold under the margin:\
    [hold_short]"
if {![llength $misses] && ![hold_short]} {
    file copy -force $results/8_route.odb $results/9_eco.odb
    # The copy keeps the routed database's time, which make would take for a stale stage
    file mtime $results/9_eco.odb [clock seconds]
}

set block [ord::get_db_block]
set round 0
while {([llength $misses] || [hold_short]) && $round < 6} {
    incr round
    foreach inst [$block getInsts] {
        set before([$inst getName]) [[$inst getMaster] getName]
    }
    lassign [drive_repairs $misses] swaps buffered
    global_route -start_incremental
    dict for {name master} $swaps {
        replace_cell $name $master
    }
    set index 0
    dict for {net_name repair} $buffered {
        lassign $repair driver_name buffer_cell
        lassign [[[ord::get_db_block] findITerm $driver_name] getAvgXY] found x y
        insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name eco_drive_${round}_$index -net_name eco_drive_net_${round}_$index
        incr index
    }
    if {[hold_short]} {
        repair_hold
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    connect_supplies
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        if {![info exists before([$inst getName])]} {
            incr added
        } elseif {$before([$inst getName]) ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    puts "ECO round $round: $added cells added, $resized resized, [dict size $swaps] drivers given the strongest drive,\
        [dict size $buffered] nets buffered at their drivers"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $results/reports/9_eco_drc.rpt -verbose 1
    # Saved ahead of the extraction, which drops the router's patches
    save_stage 9_eco
    extract_parasitics -for_timing
    set misses [electrical_misses]
    puts "ECO round $round: [expr {[llength $misses] / 2}] slew and capacitance misses left"
    foreach {line pin_name} $misses {
        puts "ECO round $round: $line"
    }
}
# Setup of the BIST paths. The flow times func, where case analysis holds the SRAM wrappers' multiplexers on the
# functional inputs, so the BIST engine's paths to the SRAMs are timed only by sign-off's mbist mode. With the BIST
# select free, both inputs of each multiplexer are timed, and a miss on either is repaired.
set bist_selects [bist_select_pins]
if {[llength $bist_selects]} {
    unset_case_analysis $bist_selects
    set bist_setup [sta::worst_slack -max -scene ss]
    puts [format "ECO: setup %.1f ps at SS with the BIST select free" $bist_setup]
    if {$bist_setup < 0} {
        foreach inst [$block getInsts] {
            set before([$inst getName]) [[$inst getMaster] getName]
        }
        global_route -start_incremental
        repair_timing -setup
        detailed_placement
        check_placement -verbose
        global_route -end_incremental
        connect_supplies
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $results/reports/9_eco_drc.rpt -verbose 1
        save_stage 9_eco
        extract_parasitics -for_timing
        puts [format "ECO: setup %.1f ps at SS with the BIST select free, after repair" \
            [sta::worst_slack -max -scene ss]]
    }
    set_case_analysis 1 $bist_selects
}

# Setup margin for flat timing, where the level's settings give eco_setup_margin. Flat timing counts the port budgets
# from the mean clock arrival over every register, the lanes' included, which lies later than the top's own mean, so
# the top's input paths read worse there than at the top's sign-off (17 ps on the first layout of the stop rule).
# Hold buffers that an earlier stage put on such paths for hold misses of its estimated wires are taken out first,
# where the extracted wires leave hold more than eco_hold_room ps past the hold margin at both corners. Setup is then
# repaired to the margin with the BIST select free, and hold again where a removal left it short.
if {[info exists eco_setup_margin]} {
    with_bist_select_free {
        puts [format "ECO: setup %.1f ps at SS before the margin of %s ps" [sta::worst_slack -max -scene ss] \
            $eco_setup_margin]
        set channel [open [hold_buffer_file]]
        set listed [split [string trim [read $channel]] "\n"]
        close $channel
        global_route -start_incremental
        set removed 0
        foreach name $listed {
            if {![llength [get_cells -quiet $name]]} {
                continue
            }
            set output [get_pins $name/Y]
            if {[get_property $output slack_max] < $eco_setup_margin
                && [get_property $output slack_min] > $hold_margin + $eco_hold_room} {
                remove_buffers $name
                incr removed
            }
        }
        puts [format "ECO: %d hold buffers taken off paths under the margin, hold %.1f ps at FF and %.1f ps at SS" \
            $removed [sta::worst_slack -min -scene ff] [sta::worst_slack -min -scene ss]]
        repair_timing -setup -setup_margin $eco_setup_margin
        if {[hold_short]} {
            repair_hold
        }
        detailed_placement
        check_placement -verbose
        global_route -end_incremental
        connect_supplies
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $results/reports/9_eco_drc.rpt -verbose 1
        save_stage 9_eco
        extract_parasitics -for_timing
        puts [format "ECO: setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS, after the margin repair" \
            [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff] [sta::worst_slack -min -scene ss]]
    }
}

# Setup of the SRAM paths with slower SRAMs, where the level's settings give sram_repair_factor. The SRAMs have a
# typical view only, which the constraints derate by 10%. For this repair alone every SRAM's late delays, its
# clock-to-output among them, are taken that many times slower than the derated view and its setup checks that many
# times the view's, as flat timing's SRAM stress case takes them; the constraints' derates are put back after it.
# The BIST select is free, so that func and mbist are both repaired. It runs on the extracted wires of the routed
# layout, where the SRAM clocks' arrivals on the register tree are known, and only the touched nets are routed again.
# With the view's derate alone, the paths from a plaintext SRAM's read data to the tail unit's pad check have over
# 120 ps of slack, so no earlier repair sees them, and the pad compare keeps RVT gates of single strength.
if {[info exists sram_repair_factor]} {
    # The SRAMs that stand in this level, and only those, as the constraints derate them
    set sram_masters {}
    foreach iterm [sram_clock_pins] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$master ni $sram_masters} {
            lappend sram_masters $master
        }
    }
    set sram_cells {}
    foreach master $sram_masters {
        lappend sram_cells {*}[get_lib_cells */$master]
    }
    set_timing_derate -late [expr {1.10 * $sram_repair_factor}] -cell_delay $sram_cells
    set_timing_derate -late $sram_repair_factor -cell_check $sram_cells
    with_bist_select_free {
        set sram_setup [sta::worst_slack -max -scene ss]
        puts [format "ECO: setup %.1f ps at SS with the SRAMs %s times slower" $sram_setup $sram_repair_factor]
        if {$sram_setup < 0} {
            global_route -start_incremental
            repair_timing -setup
            if {[hold_short]} {
                repair_hold
            }
            detailed_placement
            check_placement -verbose
            global_route -end_incremental
            connect_supplies
            detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                -output_drc $results/reports/9_eco_drc.rpt -verbose 1
            save_stage 9_eco
            extract_parasitics -for_timing
            puts [format "ECO: setup %.1f ps at SS with the SRAMs %s times slower, after repair" \
                [sta::worst_slack -max -scene ss] $sram_repair_factor]
        }
    }
    set_timing_derate -late 1.10 -cell_delay $sram_cells
    set_timing_derate -late 1.0 -cell_check $sram_cells
}
puts "Time ECO: [expr {[clock seconds] - $start}] s"
report_stage_figures 9_eco
with_electrical_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
