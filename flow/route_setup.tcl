# Settings and procedures of the clock tree, global route, detailed route and finishing stages

source flow/setup.tcl
source $settings

# Clock tree cells and limits, in ps. The clock wires are estimated on M5, where the router puts the trunks.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
# Hold is repaired this far past the uncertainty at both corners, for the change from estimated to extracted wires
set hold_margin 10
# Slew limit of the ECO stage, in ps: 5% under the cells' 320 ps
set eco_slew_limit 304
# Fillers of each threshold voltage, since a gap takes the implant of its neighbours
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# The fast corner beside the slow one that setup.tcl reads, for hold. The SRAMs' typical view serves both.
proc define_corner_scenes {} {
    global lib_dir macro_masters
    set slow_libs [lmap lib [get_libs *] {get_name $lib}]
    foreach vt {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
    }
    # A hardened partition's fast view
    if {[info exists ::env(FLOW_BLOCK_FAST_LIBS)]} {
        foreach block_lib $::env(FLOW_BLOCK_FAST_LIBS) {
            read_liberty $block_lib
        }
    }
    set fast_libs $macro_masters
    foreach lib [get_libs *] {
        if {[get_name $lib] ni $slow_libs} {
            lappend fast_libs [get_name $lib]
        }
    }
    define_scene ss -liberty $slow_libs
    define_scene ff -liberty $fast_libs
}

# Constraints after the tree: the port budgets then count from the registers' mean arrival
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_mode_constraints func
    set_propagated_clock [all_clocks]
}

# Loads a saved stage with both corners and the constraints of a built tree
proc load_routed_stage {odb} {
    load_design $odb
    define_corner_scenes
    read_built_constraints
}

# Hold buffers: the cells that hold repair added, kept in a list from stage to stage
proc hold_buffer_file {} {
    global results
    return $results/hold_buffers.txt
}

# Hold repair to the margin at both corners, with the cells that it adds kept in the list
proc repair_hold {} {
    global hold_margin
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set before([$inst getName]) 1
    }
    repair_timing -hold -hold_margin $hold_margin
    set channel [open [hold_buffer_file] a]
    foreach inst [$block getInsts] {
        if {![info exists before([$inst getName])]} {
            puts $channel [$inst getName]
        }
    }
    close $channel
}

# Hold buffers that still stand, with their area and whether they feed an SRAM input
proc report_hold_buffers {} {
    global macro_masters
    set block [ord::get_db_block]
    set names {}
    if {[file exists [hold_buffer_file]]} {
        set channel [open [hold_buffer_file]]
        set names [lsort -unique [split [string trim [read $channel]] "\n"]]
        close $channel
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set counts [dict create sram 0 other 0]
    set areas [dict create sram 0.0 other 0.0]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set master [$inst getMaster]
        set kind other
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[[[$load getInst] getMaster] getName] in $macro_masters} {
                    set kind sram
                }
            }
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set total [expr {[dict get $areas sram] + [dict get $areas other]}]
    puts [format "Hold buffers: %d on SRAM input nets (%.2f um2), %d elsewhere (%.2f um2), %.2f%% of cell area %.1f um2" \
        [dict get $counts sram] [dict get $areas sram] [dict get $counts other] [dict get $areas other] \
        [expr {100.0 * $total / $cell_area}] $cell_area]
}

# Clock pin slew, worst over the registers and macros and over both corners
proc worst_clock_pin_slew {} {
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        foreach kind {slew_max_rise slew_max_fall} {
            set value [get_property $pin $kind]
            if {$value ne "" && $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

# Figures of a stage: slack at both corners, skew, latency, slew at clock pins and cells
proc report_stage_figures {stage} {
    foreach scene {ss ff} {
        puts [format "Slack %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps" $stage $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene]]
    }
    global macro_masters
    dict for {scene latencies} [::clock_arrival::sinks clk] {
        set registers {}
        set srams {}
        dict for {pin latency} $latencies {
            if {[get_property [get_property $pin instance] ref_name] in $macro_masters} {
                lappend srams [format "%s %.1f" [get_full_name [$pin instance]] $latency]
            } else {
                lappend registers $latency
            }
        }
        puts [format "Clock %s %s: register arrival %.1f to %.1f ps, mean %.1f ps, SRAMs %s" $stage $scene \
            [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
            [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [join $srams ", "]]
    }
    puts [format "Clock %s: clock pin slew up to %.1f ps" $stage [worst_clock_pin_slew]]
    report_clock_skew -setup
    report_clock_skew -hold
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![[$inst getMaster] isBlock]} {
            incr cells
        }
    }
    puts "Cells $stage: $cells"
    report_hold_buffers
}

# The BIST select, held by case analysis in func, which the flow times. Slew, capacitance and setup are judged with
# it free, since sign-off checks them in mbist too, where the select drives the SRAM wrappers' multiplexers at full
# speed, and a net that func holds constant is otherwise never repaired. Left to the ECO alone, the select's tree to
# one SRAM's write data missed setup by 77 ps in mbist.
proc bist_select_pins {} {
    get_pins -quiet {u_march.active*/QN u_bist_ctrl.u_march.active*/QN}
}

proc with_bist_select_free {body} {
    set pins [bist_select_pins]
    if {[llength $pins]} {
        unset_case_analysis $pins
    }
    set code [catch {uplevel 1 $body} result]
    if {[llength $pins]} {
        set_case_analysis 1 $pins
    }
    return -code $code $result
}

# Slew and capacitance are judged with the test ports free as well: sign-off checks every net, and scan_en's buffer
# tree, which func holds at 0, reached 319 ps of the 320 ps limit at sign-off on a branch that the flow never saw.
# The values put back are func's, the mode that the flow times.
proc with_electrical_free {body} {
    set ports [get_ports -quiet {scan_en test_mode}]
    if {[llength $ports]} {
        unset_case_analysis $ports
    }
    set code [catch {uplevel 1 [list with_bist_select_free $body]} result]
    if {[llength $ports]} {
        set_case_analysis 0 $ports
    }
    return -code $code $result
}
