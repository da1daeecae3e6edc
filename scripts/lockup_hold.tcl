# Shift paths through the lockup latches and out of the BIST select registers, flat with the lanes, at one corner

set corner $::env(LOCKUP_CORNER)
set results $::env(LOCKUP_RESULTS)
set top_netlist $::env(LOCKUP_TOP_NETLIST)
set lane_netlist $::env(LOCKUP_LANE_NETLIST)
set top_parasitics $::env(LOCKUP_TOP_PARASITICS)/$corner.spef
set lane_parasitics $::env(LOCKUP_LANE_PARASITICS)/$corner.spef
set top_chains $::env(LOCKUP_TOP_CHAINS)
set lane_chains $::env(LOCKUP_LANE_CHAINS)
set constraints $::env(LOCKUP_CONSTRAINTS)
# The top's mode constraints in that folder, tlsrx_top_MODE.sdc unless a grade names its own
set top_constraints_name tlsrx_top
if {[info exists ::env(LOCKUP_TOP_CONSTRAINTS)] && $::env(LOCKUP_TOP_CONSTRAINTS) ne ""} {
    set top_constraints_name $::env(LOCKUP_TOP_CONSTRAINTS)
}
set modes {scan_shift scan_capture}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set started [clock seconds]
set failures {}
file mkdir $results

proc say {text} {
    puts "Lockup hold $::corner: $text"
}

proc fail {text} {
    lappend ::failures $text
    say "FAIL $text"
}

proc finish {} {
    set seconds [expr {[clock seconds] - $::started}]
    if {[llength $::failures]} {
        say "FAIL, [llength $::failures] failures, $seconds s"
        exit 1
    }
    say "PASS, $seconds s"
    exit 0
}

proc ps {value} {
    format %+.1f $value
}

# Inputs
if {$corner ni {SS TT FF}} {
    fail "corner $corner is none of SS, TT and FF"
    finish
}
set role [dict get {SS slow TT typical FF fast} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
# The SRAMs have a typical view only
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x256.lib
set inputs [concat $libraries [list $top_netlist $lane_netlist $top_parasitics $lane_parasitics $top_chains]]
if {$lane_chains ne ""} {
    lappend inputs $lane_chains
}
foreach mode $modes {
    lappend inputs $constraints/${top_constraints_name}_$mode.sdc
}
foreach input $inputs {
    if {![file readable $input]} {
        fail "missing input $input"
    }
}
if {[llength $failures]} {
    finish
}

# Lockup latches of the chains. The order traced from the final database names the lanes' latches under each lane
# instance. The stitch stage's list names a lane's chains by their partition instead, and the lane's own list gives
# their latches.
proc listed_lockups {file} {
    set channel [open $file]
    set lockups {}
    set partitions {}
    foreach line [split [read $channel] \n] {
        if {![regexp {^(lockup|partition)\s+(\S+)} $line -> kind name]} {
            continue
        }
        if {$kind eq "lockup"} {
            lappend lockups $name
        } else {
            lappend partitions $name
        }
    }
    close $channel
    list $lockups [lsort -unique $partitions]
}
lassign [listed_lockups $top_chains] expected partitions
if {[llength $partitions]} {
    if {$lane_chains eq ""} {
        fail "$top_chains names the lanes' chains by partition, and no lane chain list is given"
        finish
    }
    lassign [listed_lockups $lane_chains] lane_lockups
    foreach lane $partitions {
        foreach lockup $lane_lockups {
            lappend expected $lane/$lockup
        }
    }
}
foreach lane $lanes {
    if {![llength [lsearch -all -glob $expected $lane/*]]} {
        fail "the chains list no lockup latch in $lane"
    }
}
say "[llength $expected] lockup latches listed in the chains"

# Chains in shift order, as a scan output port and a list of {kind name} a chain, with each lane's chain spliced in
# where a stitch list names it by partition. The traced order gives each flop's position before its name, and the
# stitch list escapes brackets.
proc chain_elements {file} {
    set channel [open $file]
    set chains {}
    set outputs {}
    foreach line [split [read $channel] \n] {
        set fields [regexp -all -inline {\S+} $line]
        set kind [lindex $fields 0]
        if {$kind eq "chain"} {
            set index [lindex $fields 1]
            dict set chains $index {}
            dict set outputs $index [lindex $fields 3]
            continue
        }
        if {$kind ni {flop lockup partition} || ![info exists index]} {
            continue
        }
        set name [lindex $fields 1]
        if {$kind eq "flop" && [string is integer -strict $name]} {
            set name [lindex $fields 2]
        }
        set element [list $kind [string map {\\[ [ \\] ]} $name]]
        if {$kind eq "partition"} {
            lappend element [lindex $fields 2]
        }
        dict lappend chains $index $element
    }
    close $channel
    list $outputs $chains
}
lassign [chain_elements $top_chains] scan_outputs chains
if {[llength $partitions]} {
    set lane_chains_elements [lindex [chain_elements $lane_chains] 1]
    dict for {index elements} $chains {
        set spliced {}
        foreach element $elements {
            lassign $element kind name lane_chain
            if {$kind ne "partition"} {
                lappend spliced $element
                continue
            }
            if {![dict exists $lane_chains_elements $lane_chain]} {
                fail "chain $index takes lane chain $lane_chain, which $lane_chains does not list"
                continue
            }
            foreach lane_element [dict get $lane_chains_elements $lane_chain] {
                lappend spliced [list [lindex $lane_element 0] $name/[lindex $lane_element 1]]
            }
        }
        dict set chains $index $spliced
    }
}

# BIST select registers and the element after each in its chain, as {register kind name chain}, where the last flop
# of a chain leads to its scan output port. The patterns are those of the top's and the lane's constraints.
set select_patterns [list top u_bist_ctrl.u_march.active*]
foreach lane $lanes {
    lappend select_patterns $lane $lane/u_march.active*
}
set select_links {}
foreach {instance pattern} $select_patterns {
    set found 0
    dict for {index elements} $chains {
        foreach position [lsearch -all -glob -index 1 $elements $pattern] {
            set register [lindex $elements $position 1]
            if {[lindex $elements $position 0] ne "flop"} {
                continue
            }
            incr found
            if {$position + 1 < [llength $elements]} {
                lassign [lindex $elements $position+1] kind name
            } else {
                set kind port
                set name [dict get $scan_outputs $index]
            }
            lappend select_links [list $register $kind $name $index]
        }
    }
    if {!$found} {
        fail "no BIST select register of $instance ($pattern) in the chains"
    }
}
say "[llength $select_links] BIST select registers found in the chains"
if {[llength $failures]} {
    finish
}

# Libraries and netlists
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
read_verilog $top_netlist
read_verilog $lane_netlist
if {![link_design -hier tlsrx_top]} {
    fail "tlsrx_top does not link"
    finish
}

# Every latch of the design is a listed lockup, and every listed lockup is a latch
set latches [lsort [lmap cell [all_registers -level_sensitive -cells] {get_full_name $cell}]]
foreach name $expected {
    if {$name ni $latches} {
        fail "lockup $name of the chains is no latch of the netlist"
    }
}
foreach name $latches {
    if {$name ni $expected} {
        fail "latch $name is in no chain"
    }
}

# Pins of a select link, found by name since each mode links again
proc link_pins {register kind name chain} {
    set end [switch $kind {
        flop {get_pins -quiet $name/SI}
        lockup {get_pins -quiet $name/D}
        port {get_ports -quiet $name}
    }]
    list [get_pins -quiet $register/CLK] [get_pins -quiet $register/QN] $end
}

foreach link $select_links {
    lassign $link register kind name
    lassign [link_pins {*}$link] clock output end
    if {[llength $clock] != 1 || [llength $output] != 1} {
        fail "BIST select register $register is no flop of the netlist with a CLK and a QN pin"
    } elseif {[llength $end] != 1} {
        fail "BIST select register $register leads to $kind $name, which the netlist lacks"
    }
}
if {[llength $failures]} {
    finish
}

proc read_parasitics {} {
    read_spef $::top_parasitics
    foreach lane $::lanes {
        read_spef -path $lane $::lane_parasitics
    }
}

# One mode's constraints, read as the sign-off command reads them on a finished layout
proc constrain {mode} {
    set ::clock_tree_built 1
    foreach {name value} [list SIGNOFF_CORNER $::corner SIGNOFF_ROLE $::role SIGNOFF_MODE $mode] {
        set ::$name $value
        set ::env($name) $value
    }
    if {[catch {uplevel #0 [list source $::constraints/${::top_constraints_name}_$mode.sdc]} message]} {
        error "constraints of mode $mode: $message"
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    # The timer keeps the wire models that it made while the constraints asked for arrivals, so the parasitics are
    # read again
    read_parasitics
}

# The worst hold path of a latch's input or output, as {slack start end launch capture}, or the reason it has none
proc worst_hold {option pin} {
    set ends [find_timing_paths $option $pin -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return "no constrained hold path"
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
        return "no hold requirement"
    }
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [expr {$launch eq "NULL" ? "none" : [get_name $launch]}] [expr {$capture eq "NULL" ? "none" : [get_name $capture]}]
}

proc lane_of {name} {
    foreach lane $::lanes {
        if {[string match $lane/* $name]} {
            return $lane
        }
    }
    return top
}

# One line a latch, worst first, and the full report of every latch's output path
proc time_mode {mode} {
    constrain $mode
    set rows {}
    foreach latch $::latches {
        set into [worst_hold -to [get_pins $latch/D]]
        set out [worst_hold -through [get_pins $latch/Q]]
        if {[llength $into] != 5} {
            fail "$mode: $latch D has $into"
            continue
        }
        if {[llength $out] != 5} {
            fail "$mode: $latch Q has $out"
            continue
        }
        lassign $out out_slack out_start out_end launch capture
        if {![string match */SI $out_end]} {
            fail "$mode: $latch leads to $out_end, which is no scan input"
        }
        set kinds {}
        if {$launch ne $capture} {
            lappend kinds "$launch to $capture"
        }
        if {[lane_of $latch] ne [lane_of $out_end]} {
            lappend kinds "[lane_of $latch] to [lane_of $out_end]"
        }
        set slack [expr {min([lindex $into 0], $out_slack)}]
        lappend rows [list $slack $latch [join $kinds {, }] $into $out]
    }
    set ring_core 0
    foreach row [lsort -real -index 0 $rows] {
        lassign $row slack latch kind into out
        if {[string match *ring_clk* $kind]} {
            incr ring_core
        }
        say "$mode: [ps $slack] ps $latch ($kind), in [ps [lindex $into 0]] ps from [lindex $into 1],\
            out [ps [lindex $out 0]] ps to [lindex $out 2]"
        if {$slack < 0} {
            fail "$mode: $latch hold slack [ps $slack] ps"
        }
    }
    say "$mode: [llength $rows] of [llength $::latches] lockup latches timed, $ring_core between clk and ring_clk"

    set file $::results/${mode}_$::corner.rpt
    set channel [open $file w]
    puts $channel "Lockup hold $::corner: mode $mode, top $::top_netlist, lane $::lane_netlist"
    close $channel
    foreach row [lsort -real -index 0 $rows] {
        set latch [lindex $row 1]
        report_checks -to [get_pins $latch/D] -path_delay min -format full_clock_expanded -fields {slew capacitance} \
            -digits 1 >> $file
        report_checks -through [get_pins $latch/Q] -path_delay min -format full_clock_expanded \
            -fields {slew capacitance} -digits 1 >> $file
    }
}

proc slack_text {slack} {
    if {[string is double -strict $slack]} {
        return "[ps $slack] ps"
    }
    return $slack
}

# The worst slack from a register's clock pin to a pin, or the reason there is none
proc link_slack {clock end delay} {
    set paths [find_timing_paths -from $clock -to $end -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return "no path"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
        return "no requirement"
    }
    return $slack
}

# Shift out of each BIST select register. The constraints hold its QN pin by case analysis, and with it the
# register's scan output, so the link to the next element of its chain is timed in no mode of sign-off. Here it is
# timed with that case analysis lifted, after the figure with it in place that shows the gap.
proc time_select_links {mode} {
    set links [lmap link $::select_links {concat $link [link_pins {*}$link]}]
    # The lane's own constraints hold its select at 1 in both scan modes, which the top's constraints cannot name
    foreach link $links {
        lassign $link register kind next chain clock output end
        if {[lane_of $register] ne "top"} {
            set_case_analysis 1 $output
        }
    }
    set held {}
    foreach link $links {
        lassign $link register kind next chain clock output end
        lappend held [list [link_slack $clock $end max] [link_slack $clock $end min]]
    }

    unset_case_analysis [lmap link $links {lindex $link 5}]
    set file $::results/${mode}_$::corner.rpt
    foreach link $links figures $held {
        lassign $link register kind next chain clock output end
        lassign $figures held_setup held_hold
        set setup [link_slack $clock $end max]
        set hold [link_slack $clock $end min]
        say "$mode: BIST select link $register -> $next (chain $chain): setup [slack_text $setup],\
            hold [slack_text $hold]"
        say "$mode: BIST select link $register -> $next with its QN held by case analysis:\
            setup [slack_text $held_setup], hold [slack_text $held_hold]"
        foreach check {setup hold} slack [list $setup $hold] {
            if {![string is double -strict $slack]} {
                fail "$mode: BIST select link $register -> $next has $slack for $check"
            } elseif {$slack < 0} {
                fail "$mode: BIST select link $register -> $next $check slack [ps $slack] ps"
            }
        }
        foreach delay {max min} {
            report_checks -from $clock -to $end -path_delay $delay -format full_clock_expanded \
                -fields {slew capacitance} -digits 1 >> $file
        }
    }
}

# Each mode on a fresh link, since a link clears the constraints of the mode before
foreach mode $modes {
    if {$mode ne [lindex $modes 0]} {
        link_design -hier tlsrx_top
    }
    read_parasitics
    if {[catch {time_mode $mode} message]} {
        fail $message
    }
    # In scan_capture scan_en keeps every flop on its D pin, so a select link carries nothing there
    if {$mode eq "scan_shift" && [catch {time_select_links $mode} message]} {
        fail "$mode: $message"
    }
}
finish
