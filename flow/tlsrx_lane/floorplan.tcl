# Lane floorplan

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

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The scan swap after the floorplan replaces each plain flop by its scan twin, which is larger
set scan_growth 0.0
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Z0-9a-z]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> plain vt]} continue
    if {![dict exists $scan_twins $plain]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_twins $plain]_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + ([microns [$twin getWidth]] - [microns [$master getWidth]]) * $row_height}]
}

# Taps take about one tap and two end caps in every row of the tap distance
set tap_width [microns [$tap_master getWidth]]
set tap_share [expr {$tap_width * 2.0 / $tap_distance}]

# Core for the target utilization once the later cells are in, height over width as set
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $later_growth)}]
set core_area [expr {($placed_area + $macro_area) / $target_utilization / (1.0 - $tap_share)}]
set core_width [snap_down [expr {sqrt($core_area / $core_aspect)}] $site_width]
set core_height [snap_down [expr {$core_area / $core_width}] $row_height]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
# A later speed grade keeps an earlier release's outline, whatever its cells take
if {[info exists fixed_die]} {
    lassign $fixed_die die_width die_height
    set core_width [expr {$die_width - 2 * $margin_x}]
    set core_height [expr {$die_height - 2 * $margin_y}]
}
puts [format "Lane outline: cells %.1f um2, scan growth %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $scan_growth $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAM columns at the north corners, two high, pins facing the AES core between them
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

proc sram_column {pattern x_edge side orientation} {
    global macros sram_gap core_top row_height
    set column {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend column $inst
        }
    }
    if {[llength $column] != 2} {
        error "expected two SRAMs matching $pattern, found [llength $column]"
    }
    set top $core_top
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $column] {
        set master [$inst getMaster]
        set width [microns [$master getWidth]]
        set height [microns [$master getHeight]]
        set x [expr {$side eq "west" ? $x_edge : $x_edge - $width}]
        set y [snap_down [expr {$top - $height}] $row_height]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set top [expr {$y - $sram_gap}]
    }
    return $column
}
set staging [sram_column $staging_sram_pattern $core_left west $staging_orientation]
set plaintext [sram_column $plaintext_sram_pattern $core_right east $plaintext_orientation]

# Taps, with rows kept off the SRAM edges
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins on the north edge: record and context over the staging column, egress over the plaintext column, the rest
# between them
proc column_span {column} {
    set left 1e9
    set right -1e9
    foreach inst $column {
        set box [$inst getBBox]
        set left [expr {min($left, [microns [$box xMin]])}]
        set right [expr {max($right, [microns [$box xMax]])}]
    }
    list $left $right
}
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}
lassign [column_span $staging] staging_left staging_right
lassign [column_span $plaintext] plaintext_left plaintext_right
set staging_names [port_names $staging_pins]
set plaintext_names [port_names $plaintext_pins]
set middle_names {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name ni $staging_names && $name ni $plaintext_names && $name ni $middle_names} {
        lappend middle_names $name
    }
}
set_io_pin_constraint -pin_names $staging_names -region [format "%s:%.3f-%.3f" $pin_edge $staging_left $staging_right]
set_io_pin_constraint -pin_names $plaintext_names \
    -region [format "%s:%.3f-%.3f" $pin_edge $plaintext_left $plaintext_right]
set_io_pin_constraint -pin_names $middle_names -region [format "%s:%.3f-%.3f" $pin_edge $staging_right $plaintext_left]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Unit regions, each sized for its cells at the region density
source flow/regions.tcl
set unit_members [unit_cells [concat {u_ingress u_aes u_egress u_tail} $hash_units]]
set channel_left [expr {$staging_right + $sram_halo}]
set channel_right [expr {$plaintext_left - $sram_halo}]
set channel_width [expr {$channel_right - $channel_left}]
set core_bottom [microns [$core yMin]]
set middle [expr {[microns [[$block getDieArea] yMax]] / 2.0}]

# North half: the AES core fills the channel between the SRAM columns from the middle of the lane up. Ingress takes
# the channel's north-west corner beside the record and context pins, and egress a strip along the plaintext column
# up to the out_ pins, with room between them for the cipher control.
set aes_bottom [snap_up $middle $row_height]
set aes_top [snap_up [expr {$aes_bottom + [room_of u_aes] / $channel_width}] $row_height]
set ingress_side [expr {sqrt([room_of u_ingress])}]
set ingress_bottom [snap_down [expr {$core_top - $ingress_side}] $row_height]
set egress_width [expr {[room_of u_egress] / ($core_top - $aes_top)}]
if {$egress_width + $ingress_side > $channel_width} {
    error [format "the AES region reaches up to %.1f um, leaving no room for ingress and egress" $aes_top]
}
unit_region [list [list $channel_left $aes_bottom $channel_right $aes_top]] [units_of u_aes]
unit_region [list [list $channel_left $ingress_bottom [expr {$channel_left + $ingress_side}] $core_top]] \
    [units_of u_ingress]
unit_region [list [list [expr {$channel_right - $egress_width}] $aes_top $channel_right $core_top]] [units_of u_egress]

# South half: the hash engines side by side on the south edge about the middle, the tail unit above them
set hash_width 0.0
set hash_height 0.0
dict for {name insts} [units_of $hash_units] {
    set hash_width [expr {$hash_width + sqrt([room_of $name])}]
    set hash_height [expr {max($hash_height, sqrt([room_of $name]))}]
}
set hash_top [snap_up [expr {$core_bottom + $hash_height}] $row_height]
set hash_left [expr {($core_left + $core_right - $hash_width) / 2.0}]
set x $hash_left
dict for {name insts} [units_of $hash_units] {
    set right [expr {$x + [room_of $name] / ($hash_top - $core_bottom)}]
    unit_region [list [list $x $core_bottom $right $hash_top]] [units_of $name]
    set x $right
}
set tail_top [snap_up [expr {$hash_top + [room_of u_tail] / $hash_width}] $row_height]
if {$tail_top > $middle || $hash_width > $core_right - $core_left} {
    error "the hash engines and the tail unit do not fit in the south half"
}
unit_region [list [list $hash_left $hash_top [expr {$hash_left + $hash_width}] $tail_top]] [units_of u_tail]

set_routing_layers -signal $signal_layers
save_stage 1_floorplan
