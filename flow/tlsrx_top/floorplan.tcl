# Top floorplan

source flow/setup.tcl
source $settings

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
# The outline keeps the plan's 3:2: the lane row sets the width, and the strip takes the height that 3:2 leaves
set die_width [expr {max($die_width, $needed_width, 1.5 * max($die_height, $needed_height))}]
set die_height [expr {max($die_height, $needed_height, $die_width / 1.5)}]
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
# the east one is not (pins west), so both face the logic channel between them. The gap between the pairs stands
# over the channel between lanes 1 and 2, where the ring pins enter, and each pair stays on its side of the die's
# centre line.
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
set lane1_right [microns [[[lindex $lanes 1] getBBox] xMax]]
set lane2_left [microns [[[lindex $lanes 2] getBBox] xMin]]
set gap_centre [expr {($lane1_right + $lane2_left) / 2.0}]
set sram_bottom [snap_down [expr {$core_top - $sram_height}] $row_height]
set pair_lefts [list [expr {$gap_centre - $sram_pair_gap / 2.0 - $pair_width}] \
    [expr {$gap_centre + $sram_pair_gap / 2.0}]]
if {[lindex $pair_lefts 0] + $pair_width > $centre || [lindex $pair_lefts 1] < $centre} {
    error "the SRAM pairs centred over the channel between lanes 1 and 2 cross the die's centre line"
}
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
set_io_pin_constraint -pin_names [port_names $west_pins] -region [format "left:%.3f-%.3f" $lane_top $core_top]
set_io_pin_constraint -pin_names [port_names $east_pins] -region [format "right:%.3f-%.3f" $lane_top $core_top]
set_io_pin_constraint -pin_names [port_names $north_west_pins] -region [format "top:%.3f-%.3f" $margin_x [expr {$strip_left - 10.0}]]
# The context manager's pins stand over the gap between the SRAM pairs, where the cache control takes them. Spread
# over both pairs, the far refill data pins were 200 ps of wire from their register.
set north_left [expr {[lindex $pair_lefts 0] + $pair_width + $sram_halo}]
set north_right [expr {[lindex $pair_lefts 1] - $sram_halo}]
set_io_pin_constraint -pin_names [port_names $north_pins] -region [format "top:%.3f-%.3f" $north_left $north_right]
set_io_pin_constraint -pin_names [port_names $south_pins] -region [format "bottom:%.3f-%.3f" $lane1_right $lane2_left]
foreach name [port_names $north_middle_pins] {
    set_io_pin_constraint -pin_names $name -region [format "top:%.3f-%.3f" [expr {$centre - 5.0}] [expr {$centre + 5.0}]]
}
if {![info exists slot_reference]} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
} else {
    # A later speed grade drops into an earlier release's slot: every signal pin on the layer, at the place and of
    # the size that the slot reference gives, read from that release's final layout
    set reference [open $slot_reference]
    set pin_name ""
    set slot_pins 0
    while {[gets $reference line] >= 0} {
        if {[regexp {^diearea 0 0 (\d+) (\d+)$} $line -> width height]} {
            if {$width != [[$block getDieArea] xMax] || $height != [[$block getDieArea] yMax]} {
                error "the die is [microns [[$block getDieArea] xMax]] x [microns [[$block getDieArea] yMax]] um,\
                    not the slot's [microns $width] x [microns $height] um"
            }
        } elseif {[regexp {^pin (\S+) direction \S+ use SIGNAL$} $line -> pin_name]} {
        } elseif {[regexp {^pin } $line]} {
            set pin_name ""
        } elseif {$pin_name ne "" && [regexp {^  port \S+ (-?\d+) (-?\d+) N$} $line -> x y]} {
            set location [list [microns $x] [microns $y]]
        } elseif {$pin_name ne "" && [regexp {^    layer (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> layer x0 y0 x1 y1]} {
            place_pin -pin_name $pin_name -layer $layer -location $location \
                -pin_size [list [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
            incr slot_pins
            set pin_name ""
        }
    }
    close $reference
    set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^(VDD|VSS)$}]]
    if {$slot_pins != $signal_ports} {
        error "the slot reference places $slot_pins pins, and the top has $signal_ports signal ports"
    }
    puts "Slot pins: $slot_pins placed from $slot_reference"
}

# Unit regions, each sized for its cells at the region density. The band between the lanes and the SRAMs
# holds none, to keep room for the buses between the dispatcher, the lanes and the merger.
source flow/regions.tcl
set unit_members [unit_cells [concat {u_dispatch.u_rx u_dispatch u_dispatch.u_lane_port u_merge u_ctx_cache u_tap \
    u_bist_ctrl u_ring_node u_core_reset_sync u_ring_reset_sync} $west_channel_units $east_channel_units]]
set strip_bottom [expr {$lane_top + $sram_halo}]
set strip_height [expr {$core_top - $strip_bottom}]

# Dispatcher at the strip's west end and merger at its east end, each the strip's full height. The merger stands
# against the east edge beside the tx_ pins. Of the dispatcher only the receive stage stands against the west edge
# beside the rx_ pins, and the rest against the west SRAM pair. The whole dispatcher at the edge took 1,400 more
# buffers and 8% more wire.
set receive_right [expr {$margin_x + [room_of u_dispatch.u_rx] / $strip_height}]
set dispatch_right [expr {$strip_left - $sram_halo}]
set dispatch_left [expr {$dispatch_right - [room_of u_dispatch] / $strip_height}]
set merge_left [expr {$core_right - [room_of u_merge] / $strip_height}]
if {$dispatch_left < $receive_right || $merge_left < $strip_right} {
    error "the dispatcher or the merger does not fit beside the SRAMs"
}
unit_region [list [list $margin_x $strip_bottom $receive_right $core_top]] [units_of u_dispatch.u_rx]
unit_region [list [list $dispatch_left $strip_bottom $dispatch_right $core_top]] [units_of u_dispatch]
unit_region [list [list $merge_left $strip_bottom $core_right $core_top]] [units_of u_merge]

# The gap between the SRAM pairs: the context cache control at its north end under the cm_ pins, and the ring
# node, the dispatcher's lane port, the BIST control and the TAP stacked in that order from its south end, above the
# channel where the ring pins enter.
# The core reset synchronizer gates every port's valid and ready, so it joins the ring node in the middle of the
# strip, and the ring reset synchronizer with it.
set gap_left [expr {[lindex $pair_lefts 0] + $pair_width + $sram_halo}]
set gap_right [expr {[lindex $pair_lefts 1] - $sram_halo}]
set gap_width [expr {$gap_right - $gap_left}]
set cache_bottom [snap_down [expr {$core_top - [room_of u_ctx_cache] / $gap_width}] $row_height]
unit_region [list [list $gap_left $cache_bottom $gap_right $core_top]] [units_of u_ctx_cache]
set y $sram_bottom
foreach units {{u_ring_node u_core_reset_sync u_ring_reset_sync} u_dispatch.u_lane_port u_bist_ctrl u_tap} {
    set top [snap_up [expr {$y + [room_of $units] / $gap_width}] $row_height]
    unit_region [list [list $gap_left $y $gap_right $top]] [units_of $units]
    set y $top
}
if {$y > $cache_bottom} {
    error "the units between the SRAM pairs do not fit in the gap"
}

# The channel inside each pair, which both SRAMs' pins face: the registers that only its two SRAMs' read data
# feed, with their logic, in its middle, and the SRAM wrappers' multiplexers free along both pin edges. The read data
# then stays in the channel, and of the row only the outgoing word and the word entering the east pair's quarters
# cross to the gap. With the row register and the BIST compare in the gap, every read bit of a pair crossed its inner
# SRAM on M6, the only east-west layer over an SRAM, with the write data beside it; the router took the overflow round
# the SRAM and left nets of up to five times their span over the slew limit.
foreach units [list $west_channel_units $east_channel_units] pair_left $pair_lefts {
    set left [expr {$pair_left + $sram_width + $sram_halo + $channel_pin_edge}]
    set right [expr {$pair_left + $sram_width + $sram_pair_channel - $sram_halo - $channel_pin_edge}]
    if {[room_of $units] > ($right - $left) * ($core_top - $sram_bottom)} {
        error "the registers of the SRAMs' read data do not fit in the middle of their pair's channel"
    }
    unit_region [list [list $left $sram_bottom $right $core_top]] [units_of $units]
}

set_routing_layers -signal $signal_layers
save_stage 1_floorplan
