# Hand-off views of a level from its final layout, one step of VIEWS_STEP a session

set step $::env(VIEWS_STEP)
if {$step ni {layout parasitics constraints liberty}} {
    error "VIEWS_STEP is layout, parasitics, constraints or liberty, not $step"
}

# Netlists and the abstract
if {$step eq "layout"} {
    source flow/setup.tcl
    load_design $::env(VIEWS_DATABASE)
    set block [ord::get_db_block]

    # Taps, fill and decap hold no logic. The netlist for simulation and equivalence leaves them out, and the one
    # for layout checks keeps them with the supply connections.
    set physical_masters {}
    set physical_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
            incr physical_cells
            if {[$master getName] ni $physical_masters} {
                lappend physical_masters [$master getName]
            }
        }
    }
    write_verilog -include_pwr_gnd $results/${level}_physical.v
    write_verilog -remove_cells $physical_masters $results/$level.v
    puts [format "Views netlist: %d instances, %d of them physical only (%s)" [llength [$block getInsts]] \
        $physical_cells [join [lsort $physical_masters] " "]]

    write_abstract_lef -bloat_occupied_layers $results/$level.lef
    set signal_pins 0
    set supplies {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
            incr signal_pins
            continue
        }
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        lappend supplies "[$bterm getName] on [join [lsort -unique $layers] {, }]"
    }
    if {[llength $supplies] < 2} {
        error "the abstract of $level needs a power and a ground pin, the database has [llength $supplies]"
    }
    puts "Views LEF: $signal_pins signal pins, [join $supplies {; }]"
}

# Parasitics, in OpenROAD from the final DEF, extracted as the sign-off command extracts them. On the lane the
# router's own extraction gave a median 11% more capacitance a net, and the hand-off SPEF must be the one that the
# design was signed off with. The kit has one set of extraction rules, so the slow and the fast RC corner are the
# same extraction.
if {$step eq "parasitics"} {
    source flow/setup.tcl
    read_def $::env(VIEWS_DEF)

    # Via resistance from the kit's RC settings, which give it in kilohms a cut; the technology LEF has none
    set channel [open $platform/setRC.tcl]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        }
    }
    close $channel

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner {slow fast} {
        write_spef $results/${level}_$corner.spef
    }
    puts "Views SPEF: [llength [[ord::get_db_block] getNets]] nets, slow and fast RC corner from one extraction"
}

# Constraints of one mode for the hand-off. The mode's file is read on the final layout with the extraction above,
# at both corners, and must name nothing that the layout lacks. Its port budgets count from the register nearest the
# mean clock arrival, which the sign-off command's SDC procedures find on the layout. The timer then writes the
# constraints out again with each budget as a plain delay from that register's clock pin, so the hand-off file
# sources nothing and reads in a plain timer beside the netlist and parasitics of the views.
if {$step eq "constraints"} {
    source flow/route_setup.tcl
    set mode $::env(VIEWS_MODE)
    set view_file $results/${level}_$mode.sdc

    load_design $::env(VIEWS_DATABASE)
    define_corner_scenes
    read_spef $results/${level}_slow.spef
    set ::clock_tree_built 1
    set mode_file constraints/[file tail [file rootname $mode_sdc]]_$mode.sdc
    set mode_sdc [file normalize $mode_file]
    read_mode_constraints $mode
    set_propagated_clock [all_clocks]

    # Written constraints, with the units of the session stated ahead of them
    write_sdc $view_file.written
    with_output_to_variable units_text {report_units}
    regexp {time\s+(\S+)} $units_text -> time_unit
    regexp {capacitance\s+(\S+)} $units_text -> capacitance_unit
    set channel [open $view_file.written]
    set written [read $channel]
    close $channel
    file delete $view_file.written
    # The timer names the port driver's library, which is the slow corner's. The mode's file names the cell alone,
    # so that each corner takes it from its own library, and so does the hand-off file.
    regsub -all -line {^(set_driving_cell) -library \S+} $written {\1} written
    set channel [open $view_file w]
    puts $channel "# Constraints of $level in mode $mode on its final layout, written by flow/views.tcl from $mode_file"
    puts $channel "set_units -time $time_unit -capacitance $capacitance_unit"
    puts -nonewline $channel $written
    close $channel

    # Reference pins of the port budgets. Without a built clock tree the budgets would count from the clock's edge.
    set references {}
    foreach {match clock pin} [regexp -all -inline {(?n)set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $written] {
        if {"$clock $pin" ni $references} {
            lappend references "$clock $pin"
        }
    }
    if {![llength $references]} {
        error "the port budgets of $level in mode $mode have no reference pin"
    }
    with_output_to_variable unconstrained_text {check_setup -unconstrained_endpoints}
    set unconstrained 0
    regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_text -> unconstrained
    puts [format "Views SDC %s: setup %.1f ps at SS and %.1f ps at FF, hold %.1f ps at SS and %.1f ps at FF, %d unconstrained endpoints; budgets from %s" \
        $mode [sta::worst_slack -max -scene ss] [sta::worst_slack -max -scene ff] [sta::worst_slack -min -scene ss] \
        [sta::worst_slack -min -scene ff] $unconstrained [join $references ", "]]
}

# Timing model at one corner, a session a corner: with several corners loaded, the fast model would take the slow
# corner's clock-to-output. The constraints are the functional mode's without their port drivers, which the model
# would count into every arc. The lane's common file leaves them out itself under TLSRX_VIEWS, and the top's sets
# them in every case, so the command is dropped while the files are read.
if {$step eq "liberty"} {
    source flow/route_setup.tcl
    load_design $::env(VIEWS_DATABASE)
    set ::env(TLSRX_VIEWS) 1
    set ::dropped_drivers 0
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {
        incr ::dropped_drivers
    }
    read_built_constraints
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell

    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
    set view [string tolower $corner]
    write_timing_model -library_name ${level}_$view -cell_name $level $results/${level}_$view.lib

    # Worst paths across the boundary, within the port budgets
    proc boundary_slack {paths} {
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        return $worst
    }
    set inputs [all_inputs -no_clocks]
    set figures {}
    foreach side {max min} {
        lappend figures [boundary_slack [find_timing_paths -from $inputs -path_delay $side -group_path_count 1]]
        lappend figures [boundary_slack [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1]]
    }
    puts [format "Views Liberty %s: setup %.1f ps, hold %.1f ps; port paths setup %.1f ps in, %.1f ps out, hold %.1f ps in, %.1f ps out; %d port driver commands dropped" \
        $corner [sta::worst_slack -max] [sta::worst_slack -min] {*}$figures $::dropped_drivers]
}
