# One hand-off SDC read alone in OpenSTA at one corner, with nothing beside it but the views and the kit's Liberty

set level $::env(SDC_CHECK_LEVEL)
set mode $::env(SDC_CHECK_MODE)
set corner $::env(SDC_CHECK_CORNER)
set views $::env(SDC_CHECK_VIEWS)
set signoff_report $::env([dict get {tlsrx_lane SDC_CHECK_LANE_REPORT tlsrx_top SDC_CHECK_TOP_REPORT} $level])
set tolerance $::env(SDC_CHECK_TOLERANCE)
set results $::env(SDC_CHECK_RESULTS)
set sdc_file $views/$level/${level}_$mode.sdc
set views_log $views/$level/logs/constraints_$mode.log
set started [clock seconds]
set failures {}
file mkdir $results

proc say {text} {
    puts "SDC check $::level $::mode $::corner: $text"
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

# Inputs
if {$corner ni {SS FF}} {
    fail "corner $corner is neither SS nor FF"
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
# The SRAMs have a typical view only
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x256.lib
if {$level eq "tlsrx_top"} {
    lappend libraries $views/tlsrx_lane/tlsrx_lane_[string tolower $corner].lib
}
set netlist $views/$level/$level.v
set parasitics $views/$level/${level}_[dict get {SS slow FF fast} $corner].spef
foreach input [concat $libraries [list $netlist $parasitics $sdc_file $views_log $signoff_report]] {
    if {![file readable $input]} {
        fail "missing input $input"
    }
}
if {[llength $failures]} {
    finish
}

# The views stage's figures: the unconstrained endpoints that it counted with the mode's own constraints
set channel [open $views_log]
set views_text [read $channel]
close $channel
if {![regexp "Views SDC $mode: \[^\\n\]*, (\\d+) unconstrained endpoints" $views_text -> views_unconstrained]} {
    fail "$views_log has no Views SDC line with the unconstrained endpoints of $mode"
    finish
}

# The sign-off figures of the same layout, in ns
package require json
set channel [open $signoff_report]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel
foreach side {setup hold} {
    set key ${side}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $key]} {
        fail "$signoff_report has no $key"
        finish
    }
    set signoff($side) [expr {1000.0 * [dict get $figures $key]}]
}

# Every command at the top level of the file must be an SDC command. A file that it sources, or a procedure that it
# calls, would not be there beside a plain timer.
set sdc_commands {
    current_design set_units set_hierarchy_separator
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
    set_false_path set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_max_delay
    set_max_time_borrow set_min_delay set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
    set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc
    set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition
    set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance set_timing_derate
    set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}

# Commands of an SDC file counted by name and options, and the lines of those that are no SDC command
proc sdc_census {file} {
    global sdc_commands
    set census {}
    set foreign {}
    set command ""
    set first_line 0
    set number 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        incr number
        if {$command eq ""} {
            if {[regexp {^\s*(#|$)} $line]} {
                continue
            }
            set first_line $number
        }
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        regexp {^\s*([^\s\\]+)} $command -> name
        # The timer adds the library of a driving cell, which the hand-off file leaves to each corner
        set options [lsort -unique [lmap option [regexp -all -inline {(?:^|\s)-[a-z_]+} $command] {string trim $option}]]
        set key [string trim "$name [lsearch -all -inline -not -exact $options -library]"]
        dict incr census $key
        if {$name ni $sdc_commands} {
            lappend foreign "line $first_line calls $name"
        }
        set command ""
    }
    close $channel
    return [list $census $foreign]
}

lassign [sdc_census $sdc_file] census foreign
foreach call $foreign {
    fail "$call, which is no SDC command"
}
if {![dict exists $census "set_units -capacitance -time"]} {
    fail "the file does not state its time and capacitance units"
}
if {[llength $failures]} {
    finish
}

# Views and the file
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $level
read_spef $parasitics
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc_file} message]
set messages [sta::redirect_string_end]
if {$read_failed} {
    fail "read_sdc stopped: $message"
    finish
}
foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
        fail "read_sdc: $line"
    }
}

# The constraints that the timer holds, written out again, must be the file's command for command. The units are
# checked as the file is read and are not held.
write_sdc $results/${level}_${mode}_$corner.sdc
set held [lindex [sdc_census $results/${level}_${mode}_$corner.sdc] 0]
dict unset census "set_units -capacitance -time"
foreach key [lsort -unique [concat [dict keys $census] [dict keys $held]]] {
    set in_file [expr {[dict exists $census $key] ? [dict get $census $key] : 0}]
    set in_timer [expr {[dict exists $held $key] ? [dict get $held $key] : 0}]
    if {$in_file != $in_timer} {
        fail "$key: $in_file in the file, $in_timer held by the timer"
    }
}

# Figures against the sign-off command's
with_output_to_variable unconstrained_text {check_setup -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_text -> unconstrained
if {$unconstrained != $views_unconstrained} {
    fail "$unconstrained unconstrained endpoints, the views stage counted $views_unconstrained"
}
set slack(setup) [sta::worst_slack -max]
set slack(hold) [sta::worst_slack -min]
foreach side {setup hold} {
    set difference [expr {$slack($side) - $signoff($side)}]
    if {abs($difference) > $tolerance} {
        fail [format "%s %.1f ps, %.1f ps off the sign-off figure %.1f ps (at most %.1f)" $side $slack($side) \
            $difference $signoff($side) $tolerance]
    }
}
say [format "setup %.1f ps (sign-off %.1f), hold %.1f ps (sign-off %.1f), %d unconstrained endpoints (views %d), %d commands" \
    $slack(setup) $signoff(setup) $slack(hold) $signoff(hold) $unconstrained $views_unconstrained \
    [tcl::mathop::+ {*}[dict values $census]]]
finish
