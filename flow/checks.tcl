# Checks that end a layout stage: each fails the stage with the objects at fault

# Every register input and output port is timed in the mode that is loaded
proc check_endpoints {} {
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
    set lines {}
    foreach line [split $report "\n"] {
        if {[string trim $line] ne ""} {
            lappend lines $line
        }
    }
    if {[llength $lines]} {
        puts $report
        error "unconstrained endpoints: [llength $lines] lines in the report above"
    }
    puts "Check: every endpoint is constrained"
}

# Every macro is placed and fixed inside the core, on the manufacturing grid, and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
    puts "Check: [llength $macros] macros fixed inside the core and apart"
}

# Every supply pin of a cell or macro is on its net, and each supply net is one connected grid
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "supply pins: [llength $faults] faults, first [lrange $faults 0 9]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "Check: every supply pin is on its net and both grids are connected"
}
