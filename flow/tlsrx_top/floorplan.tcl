# Top floorplan

source flow/setup.tcl
source flow/$level/settings.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $level
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set site [$tap_master getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Die and core, grown from the plan's die where the lane row and the shared strip need more
set lane_master [[ord::get_db] findMaster tlsrx_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_count [llength $lane_instances]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
lassign $keepout_box keepout_left keepout_bottom keepout_right keepout_top
set row_width [expr {$lane_count * $lane_width + ($lane_count - 1) * $lane_channel}]
set needed_width [expr {$keepout_right + 2 * $lane_channel + $row_width + $margin_x}]
set needed_height [expr {$lane_height + $strip_height + 2 * $margin_y}]
set die_width [expr {max($die_width, $needed_width, 1.5 * max($die_height, $needed_height))}]
set die_height [expr {max($die_height, $needed_height)}]
set die_width [snap_down [expr {$die_width + $site_width - 1e-6}] $site_width]
set die_height [snap_down [expr {$die_height + $row_height - 1e-6}] $row_height]
puts [format "Top outline: die %.3f x %.3f um, lanes %.3f x %.3f um" $die_width $die_height $lane_width $lane_height]
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Fuse keep-out: no cell, and no wire or via of this block on M1 to M7
create_blockage -region $keepout_box
foreach layer_name $keepout_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [dbu $keepout_left] [dbu $keepout_bottom] [dbu $keepout_right] [dbu $keepout_top]
}
# Rows under the keep-out start at its east edge instead
set site_dbu [$site getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $keepout_top] || [$box xMin] >= [dbu $keepout_right]} continue
    set start [expr {int(ceil(double([dbu $keepout_right] - [$box xMin]) / $site_dbu)) * $site_dbu + [$box xMin]}]
    set sites [expr {([$box xMax] - $start) / $site_dbu}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_dbu
}

# Lanes in one row on the south edge of the core, east of the keep-out, the row centred in the room left there
set lanes {}
foreach name $lane_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "lane instance $name not found"
    }
    lappend lanes $inst
}
set room_left [expr {$keepout_right + $lane_channel}]
if {$room_left + $row_width > $core_right} {
    error [format "lane row of %.1f um does not fit between the keep-out and the east edge" $row_width]
}
set x [snap_down [expr {$room_left + ($core_right - $room_left - $row_width) / 2.0}] $site_width]
set lane_bottom $margin_y
foreach inst $lanes {
    place_macro -macro_name [$inst getName] -location [list $x $lane_bottom] -orientation $lane_orientation
    $inst setPlacementStatus FIRM
    set x [snap_down [expr {$x + $lane_width + $lane_channel}] $site_width]
}
set lane_top [expr {$lane_bottom + $lane_height}]

# The channels beside the lanes stay plain: no rows, so no cells, in the lane row's band
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < [dbu [expr {$lane_top + $sram_halo}]]} {
        odb::dbRow_destroy $row
    }
}

# Context SRAMs in two mirrored pairs under the north edge. In each pair the west SRAM is mirrored (pins east) and
# the east one is not (pins west), so both face the logic channel between them.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $context_sram_master} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 4} {
    error "expected four context SRAMs, found [llength $srams]"
}
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set pair_width [expr {2 * $sram_width + $sram_pair_channel}]
set centre [expr {$die_width / 2.0}]
set sram_bottom [snap_down [expr {$core_top - $sram_height}] $row_height]
set pair_lefts [list [expr {$centre - $sram_pair_gap / 2.0 - $pair_width}] [expr {$centre + $sram_pair_gap / 2.0}]]
foreach {west east} $srams pair_left $pair_lefts {
    set west_x [snap_down $pair_left $site_width]
    set east_x [snap_down [expr {$pair_left + $sram_width + $sram_pair_channel}] $site_width]
    place_macro -macro_name [$west getName] -location [list $west_x $sram_bottom] -orientation MY
    place_macro -macro_name [$east getName] -location [list $east_x $sram_bottom] -orientation R0
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
}
set strip_left [expr {[lindex $pair_lefts 0]}]
set strip_right [expr {[lindex $pair_lefts 1] + $pair_width}]

# Taps, with rows kept off the SRAM and lane edges
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins by edge
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}
set lane1_right [microns [[[lindex $lanes 1] getBBox] xMax]]
set lane2_left [microns [[[lindex $lanes 2] getBBox] xMin]]
set_io_pin_constraint -pin_names [port_names $west_pins] -region [format "left:%.3f-%.3f" $lane_top $core_top]
set_io_pin_constraint -pin_names [port_names $east_pins] -region [format "right:%.3f-%.3f" $lane_top $core_top]
set_io_pin_constraint -pin_names [port_names $north_west_pins] -region [format "top:%.3f-%.3f" $margin_x [expr {$strip_left - 10.0}]]
set_io_pin_constraint -pin_names [port_names $north_pins] -region [format "top:%.3f-%.3f" $strip_left $strip_right]
set_io_pin_constraint -pin_names [port_names $south_pins] -region [format "bottom:%.3f-%.3f" $lane1_right $lane2_left]
foreach name [port_names $north_middle_pins] {
    set_io_pin_constraint -pin_names $name -region [format "top:%.3f-%.3f" [expr {$centre - 5.0}] [expr {$centre + 5.0}]]
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

set_routing_layers -signal $signal_layers
save_stage 1_floorplan
