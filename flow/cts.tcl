# Clock tree, SRAM clock pins and timing repair behind the tree

source flow/route_setup.tcl
load_design $results/5_placed.odb
define_corner_scenes
set_routing_layers -signal $signal_layers
read_mode_constraints func
set start [clock seconds]

# SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the registers. They are
# taken off the net here and hung on the register tree below, at a chosen arrival.
set sram_pins [sram_clock_pins]
foreach iterm $sram_pins {
    $iterm disconnect
}

# Register tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_max_skew
read_built_constraints
estimate_parasitics -placement

# Tree buffers ahead of the root, where a level must match another tree's mean insertion delay. Each one delays
# every sink of the port's tree alike, so skew and the port budgets, which count from the mean, stay as they were.
if {[info exists clock_root_buffers] && $clock_root_buffers > 0} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $clock_buffer]
    set port_net [[$block findBTerm clk] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "the clk port drives [llength $loads] pins, where the tree's root buffer alone was expected"
    }
    set root [[lindex $loads 0] getInst]
    lassign [$root getLocation] root_x root_y
    set before [mean_clock_arrival clk ss]
    set driven $port_net
    for {set index 0} {$index < $clock_root_buffers} {incr index} {
        set buffer [odb::dbInst_create $block $buffer_master clock_root_delay_$index]
        $buffer setLocation $root_x $root_y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_root_delay_net_$index]
        $net setSigType CLOCK
        [lindex $loads 0] disconnect
        [$buffer findITerm A] connect $driven
        [$buffer findITerm Y] connect $net
        [lindex $loads 0] connect $net
        set_dont_touch [get_cells [$buffer getName]]
        set driven $net
    }
    estimate_parasitics -placement
    puts [format "Clock root: %d buffers ahead of %s, mean clk arrival at SS %.1f ps, %.1f ps before" \
        $clock_root_buffers [$root getName] [mean_clock_arrival clk ss] $before]
}

# Arrival at a pin in one scene, midway between early and late
proc pin_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_full_name $pin]]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# SRAM clock pins on the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin. The buffer's input tries the tree's nets whose
# drivers arrive early enough, nearest first, and keeps the one on which the SRAM's clock pin arrives closest to
# the registers' mean arrival less the advance.
set target [expr {[mean_clock_arrival clk ss] - $sram_clock_advance}]
# A level may also set an advance at the fast corner, where the wire to an SRAM's buffer weighs more against the
# tree's gates. The SRAM then takes the candidate whose larger miss is smallest: its distance from the slow target,
# which costs setup into the SRAM when early, or its lateness against the fast target, which costs hold.
set fast_target ""
if {[info exists sram_clock_advance_fast]} {
    set fast_target [expr {[mean_clock_arrival clk ff] - $sram_clock_advance_fast}]
}
set drivers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins [$iterm getName]]
            if {[sta::is_clock $pin]} {
                lappend drivers [list [$iterm getNet] $iterm [pin_arrival $pin ss]]
            }
        }
    }
}
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set tries 8
set index 0
set sram_buffers {}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block sram_clock_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    lappend sram_buffers $buffer
    incr index

    set candidates {}
    foreach driver $drivers {
        lassign $driver net driver_pin arrival
        if {$arrival > $target - 15.0 || $arrival < $target - 150.0} {
            continue
        }
        lassign [$driver_pin getAvgXY] found driver_x driver_y
        lappend candidates [list $net [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set pin_name [$iterm getName]
    set best ""
    set best_error 1e9
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 [expr {$tries - 1}]] {
        set net [lindex $candidate 0]
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [pin_arrival [get_pins $pin_name] ss]
        set error [expr {abs($arrival - $target)}]
        if {$fast_target ne ""} {
            set late [expr {[pin_arrival [get_pins $pin_name] ff] - $fast_target}]
            set error [expr {max($error, $late)}]
        }
        if {$error < $best_error} {
            set best_error $error
            set best $net
        }
        [$buffer findITerm A] disconnect
    }
    if {$best eq ""} {
        error "no clock net arrives early enough for [[$iterm getInst] getName]"
    }
    [$buffer findITerm A] connect $best
    set_dont_touch [get_cells [$buffer getName]]
}
estimate_parasitics -placement
foreach iterm $sram_pins buffer $sram_buffers {
    set pin [get_pins [$iterm getName]]
    set buffer_input [$buffer findITerm A]
    puts [format "SRAM clock %s behind %s: arrival %.1f ps, target %.1f ps, fast corner %.1f ps" \
        [[$iterm getInst] getName] [[$buffer_input getNet] getName] [pin_arrival $pin ss] $target [pin_arrival $pin ff]]
}
puts "Time clock tree: [expr {[clock seconds] - $start}] s"
report_stage_figures tree

# Setup and hold repair at both corners, setup with the BIST select free (route_setup.tcl)
with_bist_select_free {
    repair_timing -setup
}
file delete [hold_buffer_file]
repair_hold
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
puts "Time clock tree and repair: [expr {[clock seconds] - $start}] s"
report_stage_figures 6_cts
save_stage 6_cts
