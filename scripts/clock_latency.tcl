# Clock insertion delay of the block top at one corner, from each clock port to the registers

set corner $::env(CLOCK_CORNER)
set results $::env(CLOCK_RESULTS)
set top_netlist $::env(CLOCK_TOP_NETLIST)
set top_parasitics $::env(CLOCK_TOP_PARASITICS)/$corner.spef
set lane_library $::env(CLOCK_LANE_VIEWS)/tlsrx_lane_[string tolower $corner].lib
set modes $::env(CLOCK_MODES)
# The top's mode constraints, constraints/tlsrx_top_MODE.sdc unless a grade names its own prefix
set top_constraints constraints/tlsrx_top
if {[info exists ::env(CLOCK_TOP_CONSTRAINTS)] && $::env(CLOCK_TOP_CONSTRAINTS) ne ""} {
    set top_constraints $::env(CLOCK_TOP_CONSTRAINTS)
}
set clocks {clk ring_clk jtag_tck}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set started [clock seconds]
set failures {}
file mkdir $results
set report $results/$corner.txt

proc say {text} {
    puts "Clock $::corner: $text"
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
    say "PASS, $seconds s, table in $::report"
    exit 0
}

proc ps {value} {
    format %.1f $value
}

# Inputs
if {$corner ni {SS TT FF}} {
    fail "corner $corner is none of SS, TT and FF"
    finish
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
# The context SRAM has a typical view only
lappend libraries $lib_dir/fakeram7_256x256.lib $lane_library
foreach input [concat $libraries [list $top_netlist $top_parasitics]] {
    if {![file readable $input]} {
        fail "missing input $input"
    }
}
foreach mode $modes {
    if {![file readable ${top_constraints}_$mode.sdc]} {
        fail "no constraints for mode $mode"
    }
}
if {[llength $failures]} {
    finish
}

# Lane's internal tree from its Liberty view: the min and max clock tree path arcs of pin clk, each a table of
# latency against the input slew
proc block_end {text open} {
    set depth 1
    set at [expr {$open + 1}]
    while {$depth > 0} {
        set next_open [string first "\{" $text $at]
        set next_close [string first "\}" $text $at]
        if {$next_close < 0} {
            error "unbalanced braces"
        }
        if {$next_open >= 0 && $next_open < $next_close} {
            incr depth
            set at [expr {$next_open + 1}]
        } else {
            incr depth -1
            set at [expr {$next_close + 1}]
        }
    }
    return [expr {$at - 1}]
}

proc numbers {text} {
    lmap value [split $text ,] {string trim $value}
}

proc lane_tree_tables {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "$file does not give its times in ps"
    }
    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text found]} {
        error "$file has no pin clk"
    }
    set open [lindex $found 1]
    set pin [string range $text $open [block_end $text $open]]
    set tables {}
    foreach found [regexp -all -inline -indices {timing\s*\(\s*\)\s*\{} $pin] {
        set open [lindex $found 1]
        set group [string range $pin $open [block_end $pin $open]]
        if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $group -> side]} {
            continue
        }
        if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $group -> template values]} {
            error "$file: the $side clock tree path of pin clk has no cell_rise table"
        }
        if {![regexp "lu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\{(\[^\}\]*)\\}" $text -> body]
            || ![regexp {variable_1\s*:\s*input_net_transition} $body]
            || ![regexp {index_1\s*\(\s*"([^"]*)"} $body -> index]} {
            error "$file: template $template is no table of input slew"
        }
        dict set tables $side [list [numbers $index] [numbers $values]]
    }
    foreach side {min max} {
        if {![dict exists $tables $side]} {
            error "$file has no ${side}_clock_tree_path arc on pin clk"
        }
    }
    return $tables
}

# Linear in the slew between the two nearest table points, and along the end segment outside the table
proc look_up {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    set segment 0
    while {$segment < $last && $slew > [lindex $index [expr {$segment + 1}]]} {
        incr segment
    }
    set x0 [lindex $index $segment]
    set x1 [lindex $index [expr {$segment + 1}]]
    set y0 [lindex $values $segment]
    set y1 [lindex $values [expr {$segment + 1}]]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

if {[catch {lane_tree_tables $lane_library} message]} {
    fail $message
    finish
}
set lane_tables $message

# Libraries and the top's netlist, with the lanes as their Liberty cells
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
read_verilog $top_netlist
if {![link_design tlsrx_top]} {
    fail "tlsrx_top does not link"
    finish
}
foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {![llength $instance] || [get_property $instance ref_name] ne "tlsrx_lane"} {
        fail "$lane is no instance of the lane's Liberty cell"
    }
}
if {[llength $failures]} {
    finish
}

# One mode's clocks and case analysis, read as the sign-off command reads them on a finished layout. The 5% derate
# of on-chip variation is taken off, so that the figures are the tree's own.
proc constrain {mode} {
    link_design tlsrx_top
    read_spef $::top_parasitics
    set ::clock_tree_built 1
    uplevel #0 [list source ${::top_constraints}_$mode.sdc]
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    unset_timing_derate
}

# Early and late latency of a sink pin from a clock edge, in ps, through either transition at the pin or only the
# ones named
proc sink_latency {pin clock edge {transitions {r f}}} {
    set mark [dict get {rise ^ fall v} $edge]
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {![string match "($clock $mark)*" [string trim $line]]} {
            continue
        }
        foreach {transition times} [lrange [string trim $line] 2 end] {
            if {$transition in $transitions && [scan $times %f:%f first second] == 2} {
                lappend early $first
                lappend late $second
            }
        }
    }
    if {![llength $early]} {
        return {}
    }
    set edge_time [expr {[lindex [[get_clocks $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]] * 1e12}]
    list [expr {[tcl::mathfunc::min {*}$early] - $edge_time}] [expr {[tcl::mathfunc::max {*}$late] - $edge_time}]
}

# Sinks of one clock, by the edge that makes each act: {pin edge}. A lane takes the rising edge.
proc clock_sinks {clock} {
    set sinks {}
    set rising [all_registers -rise_clock $clock -clock_pins]
    foreach pin $rising {
        lappend sinks [list $pin rise]
    }
    foreach pin [all_registers -fall_clock $clock -clock_pins] {
        if {$pin ni $rising} {
            lappend sinks [list $pin fall]
        }
    }
    return $sinks
}

proc group_of {pin} {
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq "tlsrx_lane"} {
        return lane
    }
    if {[string match fakeram* $cell]} {
        return sram
    }
    return register
}

# Range of a list of {early late} pairs: {count min mean max}, the mean taken midway between early and late
proc range {pairs} {
    if {![llength $pairs]} {
        return {0 {} {} {}}
    }
    set sum 0.0
    foreach pair $pairs {
        set sum [expr {$sum + ([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    }
    list [llength $pairs] [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]] \
        [expr {$sum / [llength $pairs]}] [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
}

proc range_text {range} {
    lassign $range count low mean high
    if {$mean eq ""} {
        return [format "%5d  %8.1f  %8s  %8.1f" $count $low - $high]
    }
    format "%5d  %8.1f  %8.1f  %8.1f" $count $low $mean $high
}

# The timer's own figures for the rising edge to rising sinks, with the lanes' internal latency
proc timer_range {clock} {
    with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
    set section 0
    foreach line [split $text \n] {
        if {[string trim $line] eq "rise -> rise"} {
            set section 1
        } elseif {$section && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> low high]} {
            return [list $low $high]
        }
    }
    return {}
}

proc measure_mode {mode channel} {
    constrain $mode
    puts $channel "\nMode $mode\n"
    puts $channel [format "%-9s %-30s %5s  %8s  %8s  %8s" clock sinks count min mean max]
    foreach clock $::clocks {
        if {![llength [get_clocks -quiet $clock]]} {
            fail "$mode: no clock $clock"
            continue
        }
        set port_slew [get_property [get_ports $clock] slew_max_rise]
        set pairs {register {} sram {} lane {}}
        set lane_pairs {}
        set rising_pairs {}
        set unclocked {}
        foreach sink [clock_sinks $clock] {
            lassign $sink pin edge
            set latency [sink_latency $pin $clock $edge]
            if {![llength $latency]} {
                lappend unclocked [get_full_name $pin]
                continue
            }
            set group [group_of $pin]
            dict lappend pairs $group $latency
            if {$group eq "lane"} {
                # The lane's registers: the top's tree to its pin and its own tree behind it
                set inner_min [look_up [dict get $::lane_tables min] [get_property $pin slew_min_rise]]
                set inner_max [look_up [dict get $::lane_tables max] [get_property $pin slew_max_rise]]
                set total [list [expr {[lindex $latency 0] + $inner_min}] [expr {[lindex $latency 1] + $inner_max}]]
                lappend lane_pairs $total
                puts $channel [format "%-9s %-30s %5s  %8.1f  %8s  %8.1f   (pin %.1f to %.1f, inside %.1f to %.1f)" \
                    $clock "registers of [get_name [$pin instance]]" - {*}[lrange $total 0 0] - \
                    [lindex $total 1] {*}$latency $inner_min $inner_max]
                lappend rising_pairs $total
            } else {
                set rising [sink_latency $pin $clock rise r]
                if {[llength $rising]} {
                    lappend rising_pairs $rising
                }
            }
        }
        if {[llength $unclocked]} {
            fail "$mode: $clock reaches [llength $unclocked] sinks without an arrival, such as\
                [join [lrange $unclocked 0 4] {, }]"
        }
        set all [concat [dict get $pairs register] [dict get $pairs sram] $lane_pairs]
        if {![llength $all]} {
            fail "$mode: $clock reaches no register"
            continue
        }
        foreach {group label} {register "top registers" sram "context SRAM clock pins" lane "lane clock pins"} {
            if {[llength [dict get $pairs $group]]} {
                puts $channel [format "%-9s %-30s %s" $clock $label [range_text [range [dict get $pairs $group]]]]
            }
        }
        if {[llength $lane_pairs]} {
            # The lanes' Liberty views give the range of their own trees, not the mean
            lassign [range $lane_pairs] count low - high
            puts $channel [format "%-9s %-30s %s" $clock "lane registers (Liberty)" [range_text [list $count $low {} $high]]]
        }
        lassign [range $all] count low mean high
        puts $channel [format "%-9s %-30s %5s  %8.1f  %8s  %8.1f" $clock "every sink" - $low - $high]
        set line "$mode: $clock, port slew [ps $port_slew] ps"
        foreach {group label} {register "top registers" sram "context SRAMs" lane "lane pins"} {
            if {[llength [dict get $pairs $group]]} {
                lassign [range [dict get $pairs $group]] count low mean high
                append line ", $label [ps $low]/[ps $mean]/[ps $high]"
            }
        }
        if {[llength $lane_pairs]} {
            lassign [range $lane_pairs] count low - high
            append line ", lane registers [ps $low] to [ps $high]"
        }
        say $line

        # The timer's own report of the rising edge at rising sinks, latches included, reads the lanes' views itself
        # and must give the same range
        lassign [range $rising_pairs] count low - high
        set timer [timer_range $clock]
        if {![llength $timer]} {
            fail "$mode: the timer's latency report of $clock cannot be read"
        } elseif {abs([lindex $timer 0] - $low) > 0.1 || abs([lindex $timer 1] - $high) > 0.1} {
            fail "$mode: $clock rising sinks span [ps $low] to [ps $high] ps here and [lindex $timer 0] to\
                [lindex $timer 1] ps in the timer's report"
        }
    }
}

set channel [open $report w]
puts $channel "Clock latency at $corner in ps from each clock port, on $top_netlist with $top_parasitics and the\
    lanes' view $lane_library, without the derate of on-chip variation. Min and max are the earliest early and the\
    latest late arrival, and the mean is the average over the sinks of each sink's arrival midway between its early\
    and late one."
foreach mode $modes {
    if {[catch {measure_mode $mode $channel} message]} {
        fail "$mode: $message"
    }
}
close $channel
finish
