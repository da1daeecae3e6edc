# Kit views, wire values and shared procedures for every layout stage

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)

# Speed grade. The 850 MHz grade reads the level's own settings and constraints, and a grade that FLOW_GRADE names
# (1g) reads those with its suffix.
set level_grade $level
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    append level_grade _$::env(FLOW_GRADE)
}
set settings flow/$level_grade/settings.tcl
set mode_sdc [file normalize constraints/$level_grade.sdc]
file mkdir $results

set_thread_count 4

# Technology and cells, slow corner. The lane's abstract joins the top's views once the lane is placed.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_256x256}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
    foreach block_lef $::env(FLOW_BLOCK_LEFS) {
        read_lef $block_lef
    }
}

# Cell libraries of one corner: SS unless FLOW_CORNER names TT or FF
set corner SS
if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
    set corner $::env(FLOW_CORNER)
}
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
# The SRAMs have a typical view only
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(FLOW_BLOCK_LIBS)]} {
    foreach block_lib $::env(FLOW_BLOCK_LIBS) {
        read_liberty $block_lib
    }
}

# Cells kept out of placement repair: the smallest drives crowd the pins, the scan flops come only from the swap,
# and the clock gates only from the RTL's wrappers
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

proc load_design {odb} {
    global platform dont_use_cells
    read_db $odb
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}

# Reads the level's constraints in one mode and fails on any name in them that matches nothing
proc read_mode_constraints {mode} {
    global mode_sdc
    set ::env(TLSRX_MODE) $mode
    set ::unmatched_names {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::plain_QUERY {*}$args]
            set caller [uplevel 1 {namespace current}]
            if {![llength $found] && "-quiet" ni $args && $caller ne "::clock_arrival"} {
                lappend ::unmatched_names "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $mode_sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::plain_$query ::$query
    }
    if {$failed} {
        error "constraints in mode $mode: $message"
    }
    if {[llength $::unmatched_names]} {
        error "constraints in mode $mode name objects that do not exist: [join $::unmatched_names {; }]"
    }
}

# The supply nets of every cell and macro
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Snaps a length in microns down to a multiple of a step
proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
}

# SRAM clock pins. The clock tree stage takes these off the tree that the builder would give the macros and hangs
# them on the register tree early by the level's sram_clock_advance, so that the SRAM inputs meet their hold time
# without a buffer on each input (DR-11 of the plan).
proc sram_clock_pins {} {
    global macro_masters
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $macro_masters} {
            lappend pins [$inst findITerm clk]
        }
    }
    return $pins
}
