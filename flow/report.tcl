# Timing and size of a saved stage in one mode, at the slow corner with placement parasitics

source flow/setup.tcl
source $settings
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
load_design $results/$stage.odb
read_mode_constraints $mode
estimate_parasitics -placement

set reports $results/reports
file mkdir $reports
set file $reports/${stage}_$mode.txt

# Cells by kind and threshold voltage
set block [ord::get_db_block]
set counts [dict create cells 0 macros 0 taps 0 flops 0 scan_flops 0 slvt 0 buffers 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[string match *_SL $name]} {
        dict incr counts slvt
    }
    if {[$master isSequential]} {
        dict incr counts flops
        if {[string match SDF* $name]} {
            dict incr counts scan_flops
        }
    }
    if {[regexp {^(BUF|HB)} $name]} {
        dict incr counts buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set channel [open $file w]
puts $channel "Stage $stage, mode $mode, slow corner, placement parasitics"
puts $channel [format "cells %d (flops %d, scan flops %d, buffers %d, SLVT %d = %.1f%%), taps %d, macros %d" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts scan_flops] [dict get $counts buffers] \
    [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}] \
    [dict get $counts taps] [dict get $counts macros]]
puts $channel [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $channel [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $channel
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1 >> $file
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full -fields {slew capacitance fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -format full -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts [exec head -4 $file]
