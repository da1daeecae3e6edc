# Scan chain order of a level, traced through its final or placed database

source flow/setup.tcl
load_design $::env(CHAIN_DATABASE)
set output $::env(CHAIN_ORDER_FILE)

set block [ord::get_db_block]
set database_name [file tail $::env(CHAIN_DATABASE)]

proc master_name {inst} {
    [$inst getMaster] getName
}

# Buffers, inverters and hold cells carry a chain link; only inverters change its polarity
proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [master_name $inst]
}

proc is_inverter {inst} {
    regexp {^INV} [master_name $inst]
}

proc is_scan_flop {inst} {
    string match SDF* [master_name $inst]
}

proc is_lockup {inst} {
    string match DLL* [master_name $inst]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm getNet
}

# Names as the netlist writes them, without the database's escapes
proc plain_name {name} {
    string map {\\ ""} $name
}

# Chain inputs on a net, through buffers and inverters: {KIND OBJECT PIN INVERSIONS}. A chain input is a scan
# flop's SI, a lockup latch's D, a partition's scan_in pin or a scan_out port; other loads are functional.
proc chain_inputs {net inversions} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_buffer $inst]} {
            set next [pin_net $inst Y]
            if {$next ne "NULL"} {
                lappend found {*}[chain_inputs $next [expr {$inversions + [is_inverter $inst]}]]
            }
        } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
            lappend found [list flop $inst $pin $inversions]
        } elseif {[is_lockup $inst] && $pin eq "D"} {
            lappend found [list lockup $inst $pin $inversions]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list partition $inst $pin $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm [$bterm getName] $inversions]
        }
    }
    return $found
}

# Clock port behind a clock pin, through the tree's buffers and the clock gates; a partition's cells are named by
# the partition's own clock. Falling-edge clocking would need the other edge in the tester's waveform.
set clock_of_net [dict create]
proc clock_domain {inst} {
    global clock_of_net
    set net [pin_net $inst CLK]
    set start $net
    if {[dict exists $clock_of_net $start]} {
        return [dict get $clock_of_net $start]
    }
    set inversions 0
    set domain ""
    while {$net ne "NULL" && $domain eq ""} {
        foreach bterm [$net getBTerms] {
            set domain [$bterm getName]
        }
        if {$domain ne ""} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match ICG* [master_name $driver]]} {
            set net [pin_net $driver CLK]
        } elseif {[is_buffer $driver]} {
            incr inversions [is_inverter $driver]
            set net [pin_net $driver A]
        } else {
            break
        }
    }
    if {$domain eq ""} {
        error "[$inst getName] has a clock from no port"
    }
    if {$inversions % 2} {
        error "[$inst getName] is clocked through an odd number of inverters from $domain"
    }
    dict set clock_of_net $start $domain
    return $domain
}

# The partition's chains, by instance master: {chain {cells flops parity}}. Each cell is {kind position name domain
# inversion}, as in the partition's own file.
proc read_block_chains {file} {
    set chains [dict create]
    set cells [dict create]
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            chain {
                lassign $words - current - - flops lockups parity
                dict set chains $current [dict create flops $flops parity $parity]
                dict set cells $current {}
            }
            flop {
                lassign $words - position name domain inversion
                dict lappend cells $current [list flop $position $name $domain $inversion]
            }
            lockup {
                lassign $words - name domain inversion
                dict lappend cells $current [list lockup {} $name $domain $inversion]
            }
        }
    }
    close $channel
    dict for {index list} $cells {
        dict set chains $index cells $list
    }
    return $chains
}

set block_chains {}
if {[info exists ::env(FLOW_BLOCK_CHAINS)] && $::env(FLOW_BLOCK_CHAINS) ne ""} {
    set block_chains [read_block_chains $::env(FLOW_BLOCK_CHAINS)]
}

# Chains in the order of their scan_in ports
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> index]} {
        lappend scan_inputs [list $index $bterm]
    }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
if {![llength $scan_inputs]} {
    error "$level has no scan_in port"
}

# Trace: from each element's output to the one chain input that its net reaches. The trace follows the nets and not
# the stitch's own list, so the file holds what the layout holds after repair, hold buffering and any ECO. It fails
# on a chain that forks, stops or ends at another scan_out, and on a scan flop or lockup latch that no chain holds.
set in_chain [dict create]
set chains {}
foreach item $scan_inputs {
    lassign $item index bterm
    set net [$bterm getNet]
    set inversions 0
    set position 0
    set lockups 0
    set cells {}
    set end ""
    while {$end eq ""} {
        set inputs [chain_inputs $net $inversions]
        if {[llength $inputs] != 1} {
            set names [lmap input $inputs {list [lindex $input 0] [plain_name [[lindex $input 1] getName]]}]
            error "chain $index: net [$net getName] after element $position reaches [llength $inputs] chain inputs: $names"
        }
        lassign [lindex $inputs 0] kind object pin inversions
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        set name [$object getName]
        # A partition is entered once at each of its scan inputs
        set key $name
        if {$kind eq "partition"} {
            set key "$name $pin"
        }
        if {[dict exists $in_chain $key]} {
            error "chain $index reaches $key a second time, after chain [dict get $in_chain $key]"
        }
        dict set in_chain $key $index
        switch -- $kind {
            flop {
                incr position
                lappend cells [list flop $position [plain_name $name] [clock_domain $object] [expr {$inversions % 2}]]
                # The flop's inverting output drives the chain on
                set net [pin_net $object QN]
                set inversions [expr {$inversions + 1}]
            }
            lockup {
                incr lockups
                lappend cells [list lockup {} [plain_name $name] [clock_domain $object] [expr {$inversions % 2}]]
                set net [pin_net $object Q]
            }
            partition {
                regexp {\[(\d+)\]} [string map {\\ ""} $pin] -> block_chain
                if {![dict exists $block_chains $block_chain]} {
                    error "chain $index enters [$object getName] at $pin, and no partition chain file gives chain $block_chain"
                }
                set inner [dict get $block_chains $block_chain]
                set prefix [plain_name $name]
                foreach cell [dict get $inner cells] {
                    lassign $cell inner_kind inner_position inner_name inner_domain inner_inversion
                    set cell_inversion [expr {($inversions + $inner_inversion) % 2}]
                    if {$inner_kind eq "flop"} {
                        incr position
                        lappend cells [list flop $position $prefix/$inner_name $prefix/$inner_domain $cell_inversion]
                    } else {
                        incr lockups
                        lappend cells [list lockup {} $prefix/$inner_name $prefix/$inner_domain $cell_inversion]
                    }
                }
                set out_pin [string map {scan_in scan_out} [string map {\\ ""} $pin]]
                set net [pin_net $object $out_pin]
                set inversions [expr {$inversions + [dict get $inner parity]}]
            }
        }
        if {$net eq "NULL"} {
            error "chain $index stops at the unconnected output of $name"
        }
    }
    set end [plain_name $end]
    if {$end ne "scan_out\[$index\]"} {
        error "chain $index from scan_in\[$index\] ends at $end"
    }
    lappend chains [list $index $position $lockups [expr {$inversions % 2}] $cells]
}

# Every scan flop and lockup latch of the level in some chain, but spare flops whose clock pin is tied
proc is_tied_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    set net [pin_net $inst CLK]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [master_name [$iterm getInst]]]} {
            return 1
        }
    }
    return 0
}

set strays {}
set own_cells 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $in_chain [$inst getName]] && [is_tied_spare $inst]} {
        incr spare_flops
        continue
    }
    if {[is_scan_flop $inst] || [is_lockup $inst]} {
        incr own_cells
        if {![dict exists $in_chain [$inst getName]]} {
            lappend strays [plain_name [$inst getName]]
        }
    }
}
if {[llength $strays]} {
    error "[llength $strays] scan flops or lockup latches are in no chain: [lrange $strays 0 9]"
}

# The file
set channel [open $output w]
puts $channel "# Scan chain order of $level, traced from $database_name by flow/chain_order.tcl"
puts $channel "# chain INDEX SCAN_IN SCAN_OUT FLOPS LOCKUPS INVERSION"
puts $channel "# flop POSITION INSTANCE DOMAIN INVERSION"
puts $channel "# lockup INSTANCE DOMAIN INVERSION"
set lengths {}
foreach chain $chains {
    lassign $chain index flops lockups parity cells
    puts $channel "chain $index scan_in\[$index\] scan_out\[$index\] $flops $lockups $parity"
    foreach cell $cells {
        lassign $cell kind position name domain inversion
        if {$kind eq "flop"} {
            puts $channel "flop $position $name $domain $inversion"
        } else {
            puts $channel "lockup $name $domain $inversion"
        }
    }
    lappend lengths $flops
    puts [format "Chain order: chain %2d  %5d flops  %d lockups  inversion %d" $index $flops $lockups $parity]
}
close $channel
puts [format "Chain order: %d chains of %d to %d flops, all %d scan flops and lockup latches of %s, written to %s" \
    [llength $chains] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $own_cells $level $output]
if {$spare_flops} {
    puts "Chain order: $spare_flops spare flops with a tied clock left out"
}
