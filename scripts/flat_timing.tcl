# Flat timing of the block top with the lane's netlist and parasitics under each lane instance, at one corner

set corner $::env(FLAT_CORNER)
set results $::env(FLAT_RESULTS)/$corner
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_parasitics $::env(FLAT_TOP_PARASITICS)
set lane_parasitics $::env(FLAT_LANE_PARASITICS)/$corner.spef
set lane_report ""
if {[info exists ::env(FLAT_LANE_REPORT)]} {
    set lane_report $::env(FLAT_LANE_REPORT)
}
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set path_count $::env(FLAT_PATHS)
# The top's mode constraints, constraints/tlsrx_top_MODE.sdc unless a grade names its own prefix
set top_constraints constraints/tlsrx_top
if {[info exists ::env(FLAT_TOP_CONSTRAINTS)] && $::env(FLAT_TOP_CONSTRAINTS) ne ""} {
    set top_constraints $::env(FLAT_TOP_CONSTRAINTS)
}
# A stress case of the typical-only SRAM views (FLAT_SRAM_SLOWDOWN, SS only): every SRAM's late delays, its
# clock-to-output among them, and its setup checks are taken that many times slower than the view with its 10%
# derate gives. The factor is an assumption, not a view of the macro, and every line then says so.
set sram_slowdown 1.0
if {[info exists ::env(FLAT_SRAM_SLOWDOWN)] && $::env(FLAT_SRAM_SLOWDOWN) ne ""} {
    set sram_slowdown $::env(FLAT_SRAM_SLOWDOWN)
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set modes {func scan_shift scan_capture mbist}
set started [clock seconds]
file mkdir $results

# Without the top's parasitics every line says that its figures are estimates
set estimated [expr {$top_parasitics eq "estimated"}]
if {!$estimated} {
    set top_parasitics $top_parasitics/$corner.spef
}
set label "Flat $corner"
if {$estimated} {
    set label "Flat $corner estimated"
}
if {$sram_slowdown != 1.0} {
    append label " SRAM x$sram_slowdown"
}
set failures {}

proc say {text} {
    puts "$::label: $text"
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

if {$estimated} {
    say "the top is timed without parasitics and with an ideal clock tree (FLAT_TOP_PARASITICS=estimated)"
}

# Inputs
if {$corner ni {SS TT FF}} {
    fail "corner $corner is none of SS, TT and FF"
    finish
}
if {![string is double -strict $sram_slowdown] || $sram_slowdown < 1.0 || ($sram_slowdown != 1.0 && $corner ne "SS")} {
    fail "FLAT_SRAM_SLOWDOWN is a factor of at least 1 at SS alone, not $sram_slowdown at $corner"
    finish
}
if {$sram_slowdown != 1.0} {
    say "stress case: SRAM late delays and setup checks $sram_slowdown times the typical view's, an assumed factor"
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
set inputs [concat $libraries [list $top_netlist $lane_netlist $lane_parasitics]]
if {!$estimated} {
    lappend inputs $top_parasitics
}
foreach mode $modes {
    lappend inputs ${top_constraints}_$mode.sdc
}
if {$lane_report ne ""} {
    lappend inputs $lane_report
}
foreach input $inputs {
    if {![file readable $input]} {
        fail "missing input $input"
    }
}
if {[llength $failures]} {
    finish
}

# Each parasitics file must describe its own level with the usual divider
proc check_parasitics_header {file design} {
    set channel [open $file]
    set head [read $channel 4000]
    close $channel
    if {![regexp {\*DESIGN "([^"]*)"} $head -> found] || $found ne $design} {
        fail "$file holds no parasitics of $design"
    } elseif {![regexp {\*DIVIDER (\S)} $head -> divider] || $divider ne "/"} {
        fail "$file has no divider /, so its names would not be found"
    }
}
check_parasitics_header $lane_parasitics tlsrx_lane
if {!$estimated} {
    check_parasitics_header $top_parasitics tlsrx_top
}

# Lane sign-off hold figures, in ps by mode
set lane_hold {}
if {$lane_report ne ""} {
    set channel [open $lane_report]
    set text [read $channel]
    close $channel
    foreach mode $modes {
        if {![regexp "\"hold_slack_${mode}_${corner}_ns\": (\[-0-9.eE+\]+)" $text -> value]} {
            fail "$lane_report gives no hold figure of mode $mode at $corner"
            continue
        }
        dict set lane_hold $mode [expr {1000.0 * $value}]
    }
}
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

# Every lane instance holds the lane's netlist
foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {![llength $instance] || [$instance is_leaf] || [get_property $instance ref_name] ne "tlsrx_lane"} {
        fail "$lane is no instance of the lane's netlist"
    } elseif {![llength [get_cells -quiet $lane/*]]} {
        fail "$lane is empty"
    }
}

# Every lane input is driven from the top, so that the two netlists agree on the lane's ports
set open_outputs 0
foreach lane $lanes {
    foreach pin [get_pins -quiet $lane/*] {
        if {[get_property $pin net] ne "NULL"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            fail "[get_full_name $pin] is an input of the lane's netlist that the top leaves open"
        } else {
            incr open_outputs
        }
    }
}
if {$open_outputs} {
    say "$open_outputs lane outputs are left open by the top"
}

# Every cell has a timing view. Cells without one and without any pin are physical only (taps).
set physical 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf] || [$instance liberty_cell] ne "NULL"} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $instance]]} {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    } else {
        incr physical
    }
}
say "[llength [get_cells -hierarchical *]] instances, $physical physical cells without a timing view"
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no timing view, such as [join [lrange $unlinked 0 4] {, }]"
}
if {[llength $failures]} {
    finish
}

proc read_parasitics {} {
    if {!$::estimated} {
        read_spef $::top_parasitics
    }
    foreach lane $::lanes {
        read_spef -path $lane $::lane_parasitics
    }
}

# Nets that have loads but no parasitics. Without the top's parasitics, the top's nets and the partly annotated
# nets across the lane edges are expected, and only the lanes' own nets count.
proc has_loads {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        return 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return 0
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
        return 1
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {$other ne $pin && ([get_property $other direction] eq "input" || [get_property $other is_hierarchical])} {
            return 1
        }
    }
    return 0
}

proc in_lane {name} {
    foreach lane $::lanes {
        if {[string match $lane/* $name]} {
            return 1
        }
    }
    return 0
}

proc check_annotation {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> total]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "the parasitic annotation report cannot be read"
        return
    }
    set counted {}
    set expected 0
    set section none
    foreach line [split $text \n] {
        if {[string match "Found * partially unannotated*" $line]} {
            set section partial
            continue
        } elseif {[string match "Found * unannotated*" $line]} {
            set section none
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {$::estimated && ($section eq "partial" || ![in_lane $name])} {
            incr expected
        } elseif {[has_loads $name]} {
            lappend counted $name
        }
    }
    set note ""
    if {$::estimated} {
        set note ", $expected on the top's nets or across the lane edges left out"
    }
    say "parasitics: $total drivers unannotated and $partial in part$note;\
        [llength $counted] loaded nets without parasitics, bound $::unannotated_limit"
    if {[llength $counted] > $::unannotated_limit} {
        fail "[llength $counted] loaded nets have no parasitics, such as [join [lrange $counted 0 4] {, }]"
    }
}

# Estimated clock tree. The top has no tree yet, so its clock port drives every top register straight. Each
# lane's tree is then timed from its root with the slew of a top tree leaf, as a clock derived from clk, and the
# top's registers are ideal at the lanes' mean register latency.
set lane_clock_slew $::env(FLAT_LANE_CLOCK_SLEW)

proc lane_clock_roots {lane} {
    set roots {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/clk]] {
        if {[string match $lane/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]
            && [get_property $pin direction] eq "input"} {
            lappend roots $pin
        }
    }
    return $roots
}

proc lane_clocks {} {
    set clocks {}
    foreach lane $::lanes {
        lappend clocks {*}[get_clocks -quiet ${lane}_clk]
    }
    return $clocks
}

set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}

proc estimate_clock_tree {} {
    rename ::create_clock ::flat_create_clock
    proc ::create_clock {args} {
        ::flat_create_clock {*}$args
        if {[lsearch -exact $args clk] < 0} {
            return
        }
        foreach lane $::lanes {
            set roots [lane_clock_roots $lane]
            if {![llength $roots]} {
                error "$lane has no clock tree root"
            }
            set_assigned_transition $::lane_clock_slew $roots
            create_generated_clock -name ${lane}_clk -source [get_ports clk] -divide_by 1 $roots
            set_propagated_clock [get_clocks ${lane}_clk]
        }
    }
    # The constraints' path exceptions that name clk name the lane clocks too
    foreach command $::exception_commands {
        rename ::$command ::flat_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            ::flat_COMMAND {*}[lmap argument $args { with_lane_clocks $argument }]
        }]
    }
}

proc with_lane_clocks {argument} {
    set clock [get_clocks -quiet clk]
    if {[llength $clock] && [lsearch -exact $argument $clock] >= 0} {
        return [concat $argument [lane_clocks]]
    }
    return $argument
}

proc end_clock_estimate {} {
    rename ::create_clock {}
    rename ::flat_create_clock ::create_clock
    foreach command $::exception_commands {
        rename ::$command {}
        rename ::flat_$command ::$command
    }
    set sum 0.0
    set count 0
    foreach clock [lane_clocks] {
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro]} {
                continue
            }
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {[string is double -strict $late] && [string is double -strict $early]} {
                set sum [expr {$sum + ($late + $early) / 2}]
                incr count
            }
        }
    }
    if {!$count} {
        error "no lane register is reached by its clock"
    }
    set latency [expr {$sum / $count}]
    set lane_clocks [lane_clocks]
    foreach clock [all_clocks] {
        if {$clock ni $lane_clocks} {
            set_clock_latency $latency $clock
        }
    }
    return $latency
}

# One mode's constraints, read as the sign-off command reads them on a finished layout
proc constrain {mode} {
    set ::clock_tree_built [expr {!$::estimated}]
    foreach {name value} [list SIGNOFF_CORNER $::corner SIGNOFF_ROLE $::role SIGNOFF_MODE $mode] {
        set ::$name $value
        set ::env($name) $value
    }
    if {$::estimated} {
        estimate_clock_tree
    }
    set failed [catch {uplevel #0 [list source ${::top_constraints}_$mode.sdc]} message]
    if {$::estimated} {
        if {$failed} {
            catch end_clock_estimate
        } else {
            set failed [catch end_clock_estimate message]
            if {!$failed} {
                say "$mode: top registers ideal at the lanes' mean clock latency [ps $message] ps, lane roots at\
                    slew $::lane_clock_slew ps"
            }
        }
    } else {
        foreach clock [all_clocks] {
            if {![$clock is_virtual]} {
                set_propagated_clock $clock
            }
        }
    }
    if {$failed} {
        error "constraints of mode $mode: $message"
    }

    # What the lane's own constraints add inside it and the top's cannot name, since the top sees the lane as a
    # block: the 10% derate of the lane's typical-only SRAM views, and the case analysis of its BIST select outside
    # mbist, where the select's switch is timed
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
    set lane_selects [get_pins -quiet u_lane*/u_march.active*/QN]
    if {![llength $lane_selects]} {
        error "constraints of mode $mode: the lanes' BIST select registers are not found"
    }
    if {$mode ne "mbist"} {
        set_case_analysis 1 $lane_selects
    }
    if {$::sram_slowdown != 1.0} {
        foreach pattern {*/fakeram_256x64 */fakeram7_256x256} {
            set sram_cells [get_lib_cells $pattern]
            if {![llength $sram_cells]} {
                error "constraints of mode $mode: no SRAM view matches $pattern"
            }
            set_timing_derate -late [expr {1.10 * $::sram_slowdown}] -cell_delay $sram_cells
            set_timing_derate -late $::sram_slowdown -cell_check $sram_cells
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    # The timer keeps the wire models that it made while the constraints asked for arrivals, before their loads
    # were all set, so the parasitics are read again
    read_parasitics
}
proc figure {value what} {
    if {![string is double -strict $value] || abs($value) > 1e9} {
        fail "$what cannot be read ($value)"
        return 0.0
    }
    return $value
}

# Worst paths through the pins of any lane, as {slack start end}
proc crossing_paths {side} {
    set found {}
    foreach lane $::lanes {
        foreach end [find_timing_paths -through [get_pins $lane/*] -path_delay $side -group_path_count $::path_count \
            -sort_by_slack] {
            lappend found [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    lrange [lsort -real -index 0 [lsort -unique $found]] 0 [expr {$::path_count - 1}]
}

# Worst hold from a lane's register to a register of the same lane
proc lane_hold {} {
    set worst {}
    foreach lane $::lanes {
        set cells [get_cells $lane/*]
        foreach end [find_timing_paths -from $cells -to $cells -path_delay min -group_path_count 1 -sort_by_slack] {
            set slack [get_property $end slack]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack $lane]
            }
        }
    }
    return $worst
}

# The endpoint of the worst path on one side
proc worst_endpoint {side} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return "no path"
    }
    get_full_name [get_property [lindex $ends 0] endpoint]
}

# Setup groups: endpoint registers (-to) or SRAM read data pins on the way (-through)
set setup_groups {
    "AES round" -to {u_lane*/u_aes.state*}
    "hash round" -to {u_lane*/u_hash*.working*}
    "tail unit" -to {u_lane*/u_tail.*}
    "lane SRAM read data" -through {u_lane*/u_*.u_ram/rd_out*}
    "cache request register" -to {u_ctx_cache.request_head*}
    "context SRAM read data" -through {u_ctx_cache.u_ctx*.u_ram/rd_out*}
    "lane SRAM inputs" -to {u_lane*/u_*.u_ram}
    "context SRAM inputs" -to {u_ctx_cache.u_ctx*.u_ram}
}

proc time_mode {mode} {
    constrain $mode
    set setup [figure [sta::worst_slack -max] "$mode setup slack"]
    set hold [figure [sta::worst_slack -min] "$mode hold slack"]
    set setup_tns [figure [sta::total_negative_slack -max] "$mode setup TNS"]
    set hold_tns [figure [sta::total_negative_slack -min] "$mode hold TNS"]
    say "$mode: setup [ps $setup] ps (TNS [ps $setup_tns]) at [worst_endpoint max]"
    say "$mode: hold [ps $hold] ps (TNS [ps $hold_tns]) at [worst_endpoint min]"
    if {$setup < 0} {
        fail "$mode: setup slack [ps $setup] ps"
    }
    if {$hold < 0} {
        fail "$mode: hold slack [ps $hold] ps"
    }

    # Paths across the lane edges
    foreach side {max min} check {setup hold} {
        set paths [crossing_paths $side]
        if {![llength $paths]} {
            fail "$mode: no $check path crosses a lane edge"
        }
        foreach path $paths {
            lassign $path slack start end
            say "$mode: crossing $check [ps $slack] ps, $start -> $end"
        }
    }

    # Hold inside the lanes against the lane's own sign-off
    set inside [lane_hold]
    if {![llength $inside]} {
        fail "$mode: no hold path inside a lane"
    } else {
        lassign $inside slack lane
        set line "$mode: hold inside the lanes [ps $slack] ps ($lane)"
        if {[dict exists $::lane_hold $mode]} {
            set alone [dict get $::lane_hold $mode]
            append line ", [ps $alone] ps in the lane's sign-off, a difference of [ps [expr {$slack - $alone}]] ps"
        } else {
            append line ", no lane sign-off figure given"
        }
        say $line
    }

    # Setup of the rounds and paths that the plan budgets, in func alone since mbist shares its period
    if {$mode eq "func"} {
        foreach {group option pattern} $::setup_groups {
            set objects [expr {$option eq "-to" ? [get_cells -quiet $pattern] : [get_pins -quiet $pattern]}]
            if {![llength $objects]} {
                fail "$mode: $group ($pattern) matches nothing"
                continue
            }
            set ends [find_timing_paths $option $objects -path_delay max -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                fail "$mode: no setup path for $group"
                continue
            }
            set end [lindex $ends 0]
            say "$mode: group $group setup [ps [get_property $end slack]] ps,\
                [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        }
    }

    # Reports
    set file $::results/$mode.rpt
    set channel [open $file w]
    puts $channel "$::label: mode $mode, top $::top_netlist, lane $::lane_netlist"
    close $channel
    report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $file
    report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $file
    report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock -fields {slew capacitance} \
        -digits 1 >> $file
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock -fields {slew capacitance} \
        -digits 1 >> $file
    foreach lane $::lanes {
        report_checks -through [get_pins $lane/*] -path_delay min_max -format full_clock -digits 1 >> $file
    }
}

# Each mode on a fresh link, since a link clears the constraints of the mode before. The constraints are read
# at the global level and set variables of their own there.
proc time_modes {} {
    foreach mode $::modes {
        if {$mode ne [lindex $::modes 0]} {
            link_design -hier tlsrx_top
        }
        read_parasitics
        if {$mode eq [lindex $::modes 0]} {
            check_annotation
        }
        if {[catch {time_mode $mode} message]} {
            fail $message
        }
    }
}
time_modes
finish
