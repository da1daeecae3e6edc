# Scan chain stitching by placement, run on the globally placed database. Every scan flop joins one chain, in an
# order taken from the flops' locations. A partition's chains each end on a lockup latch that drives scan_out, and
# the block top's chains pass through one partition chain each and end on a flop beside their scan_out pin. A lockup
# latch sits at every partition crossing and clock domain change. scan_en gets a buffer tree of its own.

source flow/setup.tcl
source $settings
load_design $results/4_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set row_height [[[$db findMaster TAPCELL_ASAP7_75t_R] getSite] getHeight]

# The two-flop synchronizers (tlsrx_sync2, tlsrx_reset_sync) by register name. Each first stage is stitched
# straight into its own second stage, so that no chain ends on it and it feeds no other flop.
set first_stage_pattern {*_sync.meta*}
set second_stage_names {q rst_n_out}

# Sinks on one scan_en buffer at most
set scan_enable_fanout 20

# Netlist access
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc output_net {iterm} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^INV} [[$inst getMaster] getName]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_location {iterm} {
    lrange [$iterm getAvgXY] 1 2
}

proc bterm_location {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Removes the buffers and inverters that fan a net out, and returns the pins they fed with the inversions on the way
proc strip_buffers {net {inversions 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_buffer $inst]} {
            lappend sinks [list $iterm $inversions]
            continue
        }
        set next [[pin_of $inst Y] getNet]
        set depth [expr {$inversions + [is_inverter $inst]}]
        if {$next ne "NULL"} {
            lappend sinks {*}[strip_buffers $next $depth]
            odb::dbNet_destroy $next
        }
        odb::dbInst_destroy $inst
    }
    return $sinks
}

# Removes the buffers and tie cells that drive a port's net, as far as they drive nothing else
proc strip_drivers {net} {
    set port_net $net
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|TIE)} $name]} {
            error "[$port_net getName] is driven by [$inst getName] ($name), which the stitch would leave in place"
        }
        set input NULL
        if {![string match TIE* $name]} {
            set input [[pin_of $inst A] getNet]
        }
        odb::dbInst_destroy $inst
        if {$net ne $port_net && ![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
        if {$input eq "NULL" || [llength [$input getITerms]] > 1 || [llength [$input getBTerms]]} {
            break
        }
        set net $input
    }
}

# Clock port behind a clock pin, through buffers, inverters and clock gates, and whether the edge is inverted
proc clock_source {iterm} {
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [expr {$inversions % 2}]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set net [[pin_of $inst CLK] getNet]
        } elseif {[is_buffer $inst]} {
            incr inversions [is_inverter $inst]
            set net [[pin_of $inst A] getNet]
        } else {
            break
        }
    }
    error "[[$iterm getInst] getName] has a clock from no port"
}

# Scan flops and the synchronizer pairs among them
set flops_by_register [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    if {[string match SDFL* $master]} {
        error "[$inst getName] is a falling-edge scan flop, which the chain order does not handle"
    }
    lappend scan_flops $inst
    dict set flops_by_register [lindex [split [$inst getName] \$] 0] $inst
}

set second_stages [dict create]
set first_stages [dict create]
foreach inst $scan_flops {
    set name [$inst getName]
    if {![string match $first_stage_pattern $name]} continue
    set register [lindex [split $name \$] 0]
    set partner ""
    foreach stage $second_stage_names {
        regsub {\.meta} $register ".$stage" candidate
        if {[dict exists $flops_by_register $candidate]} {
            set partner [dict get $flops_by_register $candidate]
        }
    }
    if {$partner eq ""} {
        error "synchronizer first stage $name has no second stage among the scan flops"
    }
    dict set first_stages $name $partner
    dict set second_stages [$partner getName] $inst
}

# Units of the order: one flop, or a synchronizer's two stages, at the location of the first. A unit is a list of
# x, y, clock port and flops.
set units {}
foreach inst $scan_flops {
    set name [$inst getName]
    if {[dict exists $second_stages $name]} continue
    lassign [clock_source [pin_of $inst CLK]] clock inverted
    if {$inverted} {
        error "$name is clocked on the falling edge of $clock, which the chain order does not handle"
    }
    set members [list $inst]
    if {[dict exists $first_stages $name]} {
        lappend members [dict get $first_stages $name]
    }
    lappend units [list {*}[center $inst] $clock $members]
}
puts "Stitch: [llength $scan_flops] scan flops in [llength $units] units, [dict size $first_stages] synchronizers"

proc unit_size {unit} {
    llength [lindex $unit 3]
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [unit_size $unit]
    }
    return $count
}

proc bounds {units} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach unit $units {
        lassign $unit x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    list $x0 $y0 $x1 $y1
}

proc span {points} {
    lassign [bounds $points] x0 y0 x1 y1
    expr {$x1 - $x0 + $y1 - $y0}
}

# Growth of the spans of a flop's own nets if it moves to a location
proc move_growth {inst location} {
    set growth 0
    foreach pin {D QN} {
        set net [[pin_of $inst $pin] getNet]
        if {$net eq "NULL"} continue
        set others {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend others [iterm_location $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend others [bterm_location $bterm]
        }
        set growth [expr {$growth + [span [linsert $others 0 $location]] - [span [linsert $others 0 [center $inst]]]}]
    }
    return $growth
}

# Serpentine through units, in horizontal bands from north to south (or south to north), alternating west and
# east. A band is sqrt(2 A / N) high for N units over an area A, so that it holds about two units in each square of
# its own height, and the hops along and between bands stay short.
proc serpentine {units southward} {
    global row_height
    if {![llength $units]} {
        return {}
    }
    lassign [bounds $units] x0 y0 x1 y1
    set area [expr {max(1.0, $x1 - $x0) * max(1.0, $y1 - $y0)}]
    set band [expr {max($row_height, sqrt(2.0 * $area / [llength $units]))}]
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set index [expr {int(($southward ? $y1 - $y : $y - $y0) / $band)}]
        set along [expr {$index % 2 ? -$x : $x}]
        lappend keyed [list $index $along $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Splits units at the x median into a west and an east half
proc halves {units} {
    set sorted [lsort -real -index 0 $units]
    set middle [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

# Splits units sorted by x into consecutive groups of the given flop counts (the last takes the rest)
proc groups_by_count {units counts} {
    set groups {}
    set index 0
    set target 0
    set taken 0
    foreach count [lrange $counts 0 end-1] {
        incr target $count
        set group {}
        while {$index < [llength $units] && $taken < $target} {
            set unit [lindex $units $index]
            lappend group $unit
            incr taken [unit_size $unit]
            incr index
        }
        lappend groups $group
    }
    lappend groups [lrange $units $index end]
    return $groups
}

# Equal shares of a total, the larger ones first
proc equal_shares {total count} {
    set shares {}
    for {set i 0} {$i < $count} {incr i} {
        lappend shares [expr {$total / $count + ($i < $total % $count)}]
    }
    return $shares
}

# Chain ports of the level
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "the level has no scan_in port"
}
proc scan_port {name index} {
    global block
    set bterm [$block findBTerm "$name\[$index\]"]
    if {$bterm eq "NULL"} {
        error "the level has no port $name\[$index\]"
    }
    return $bterm
}

# Partitions placed in this level; a level that holds them passes each chain through one partition chain
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# Old connections: the scan_in fan-out buffers that synthesis and placement left, and the tied scan_out drivers
for {set i 0} {$i < $chain_count} {incr i} {
    foreach sink [strip_buffers [[scan_port scan_in $i] getNet]] {
        lassign $sink iterm inversions
        if {![[[$iterm getInst] getMaster] isBlock]} {
            error "scan_in\[$i\] feeds [[$iterm getInst] getName], which is not a partition's scan input"
        }
        $iterm disconnect
    }
    strip_drivers [[scan_port scan_out $i] getNet]
}

# Chain orders, one list of elements for each chain: port NAME, unit UNIT or partition INST CHAIN
set orders {}
if {![llength $partitions]} {
    # Partition: four quarters by x, one a chain, matched to the chains by the mean x of their two pins
    set pin_x {}
    for {set i 0} {$i < $chain_count} {incr i} {
        set in_x [lindex [bterm_location [scan_port scan_in $i]] 0]
        set out_x [lindex [bterm_location [scan_port scan_out $i]] 0]
        lappend pin_x [list $i [expr {($in_x + $out_x) / 2.0}] $in_x]
    }
    set chains_west_to_east {}
    foreach item [lsort -real -index 1 [lsort -integer -index 0 $pin_x]] {
        lappend chains_west_to_east [lindex $item 0]
    }
    set shares [equal_shares [flop_count $units] $chain_count]
    set counts {}
    foreach chain $chains_west_to_east {
        lappend counts [lindex $shares $chain]
    }
    set quarters [groups_by_count [lsort -real -index 0 $units] $counts]
    set orders [lrepeat $chain_count {}]
    foreach chain $chains_west_to_east quarter $quarters {
        # Down the half nearer scan_in, back up the other half to scan_out
        lassign [halves $quarter] west east
        set in_x [lindex [lsearch -index 0 -inline $pin_x $chain] 2]
        lassign [bounds $quarter] x0 y0 x1 y1
        if {abs($in_x - $x0) > abs($in_x - $x1)} {
            lassign [list $east $west] west east
        }
        set order [list [list port "scan_in\[$chain\]"]]
        foreach unit [concat [serpentine $west 1] [serpentine $east 0]] {
            lappend order [list unit $unit]
        }
        lappend order [list lockup] [list port "scan_out\[$chain\]"]
        lset orders $chain $order
    }
} else {
    # Block top: chain i passes through chain i % 4 of the (i / 4)-th partition
    if {![info exists ::env(FLOW_BLOCK_CHAINS)]} {
        error "FLOW_BLOCK_CHAINS must name the partition's chain order"
    }
    set block_lengths {}
    set channel [open $::env(FLOW_BLOCK_CHAINS)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain \d+ \S+ \S+ (\d+) \d+$} $line -> flops]} {
            lappend block_lengths $flops
        }
    }
    close $channel
    set block_chain_count [llength $block_lengths]
    if {$block_chain_count * [llength $partitions] != $chain_count} {
        error "$chain_count chains cannot pass through [llength $partitions] partitions of $block_chain_count chains"
    }

    # The end of each chain: a core flop moved beside its scan_out pin, into the top row. The flops chosen are those
    # whose own nets grow least by the move, away from the synchronizers and the ring domain.
    set core_clock clk
    set pins {}
    set target_x 0
    set target_y 0
    for {set i 0} {$i < $chain_count} {incr i} {
        lassign [bterm_location [scan_port scan_out $i]] x y
        lappend pins [list $i $x]
        set target_x [expr {$target_x + $x / $chain_count}]
        set target_y [expr {$target_y + $y / $chain_count}]
    }
    set costs {}
    foreach unit $units {
        lassign $unit x y clock members
        if {$clock eq $core_clock && [llength $members] == 1} {
            lappend costs [list $unit [move_growth [lindex $members 0] [list $target_x $target_y]]]
        }
    }
    set chosen {}
    set growths [dict create]
    foreach item [lrange [lsort -real -index 1 $costs] 0 [expr {$chain_count - 1}]] {
        lassign $item unit growth
        lappend chosen $unit
        dict set growths [lindex $unit 3 0] $growth
    }
    set terminals [lrepeat $chain_count {}]
    set top_row [expr {[[$block getCoreArea] yMax] - $row_height}]
    foreach unit [lsort -real -index 0 $chosen] pin [lsort -real -index 1 $pins] {
        lassign $unit x y clock members
        lassign $pin i pin_x
        set inst [lindex $members 0]
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {round($pin_x - $width / 2)}] $top_row
        $inst setPlacementStatus PLACED
        lset terminals $i [list {*}[center $inst] $clock $members]
        puts [format "Stitch: chain %d ends on %s, moved %.1f um to scan_out\[%d\], its nets %.1f um longer" $i \
            [$inst getName] [microns [expr {abs($x - $pin_x) + abs($y - $top_row)}]] $i [microns [dict get $growths $inst]]]
    }
    set pool {}
    foreach unit $units {
        if {$unit ni $chosen} {
            lappend pool $unit
        }
    }

    # Equal chains: each share of top flops makes up its partition chain to the common length
    set total [flop_count $units]
    for {set i 0} {$i < $chain_count} {incr i} {
        incr total [lindex $block_lengths [expr {$i % $block_chain_count}]]
    }
    set counts {}
    set lengths [equal_shares $total $chain_count]
    for {set i 0} {$i < $chain_count} {incr i} {
        # The terminal flop counts in the share
        lappend counts [expr {[lindex $lengths $i] - [lindex $block_lengths [expr {$i % $block_chain_count}]] - 1}]
    }
    set shares [groups_by_count [lsort -real -index 0 $pool] $counts]

    for {set i 0} {$i < $chain_count} {incr i} {
        set partition [lindex $partitions [expr {$i / $block_chain_count}]]
        set block_chain [expr {$i % $block_chain_count}]
        set share [lindex $shares $i]

        # Core flops down the half nearer the partition's scan_in, ring flops after them, then the partition, then
        # back up the other half
        set core {}
        set others {}
        foreach unit $share {
            if {[lindex $unit 2] eq $core_clock} {
                lappend core $unit
            } else {
                lappend others $unit
            }
        }
        lassign [halves $core] west east
        set in_x [lindex [iterm_location [pin_of $partition "scan_in\[$block_chain\]"]] 0]
        lassign [bounds $core] x0 y0 x1 y1
        if {abs($in_x - $x0) > abs($in_x - $x1)} {
            lassign [list $east $west] west east
        }
        set order [list [list port "scan_in\[$i\]"]]
        foreach unit [concat [serpentine $west 1] [serpentine $others 1]] {
            lappend order [list unit $unit]
        }
        lappend order [list partition $partition $block_chain]
        foreach unit [concat [serpentine $east 0] [list [lindex $terminals $i]]] {
            lappend order [list unit $unit]
        }
        lappend order [list port "scan_out\[$i\]"]
        lappend orders $order
    }
}

# Stitching: each element's scan input from the previous element's output, with a lockup latch before every
# partition crossing and clock domain change. The latch is transparent while its clock is low, so it holds the
# launching flop's value through the capturing side's rising edge.
set lockup_count 0
proc add_lockup {chain source_net clock_net location} {
    global block lockup_master lockup_count
    set name "scan_lockup_${chain}_$lockup_count"
    incr lockup_count
    set latch [odb::dbInst_create $block $lockup_master $name]
    [pin_of $latch CLK] connect $clock_net
    [pin_of $latch D] connect $source_net
    set net [odb::dbNet_create $block ${name}_out]
    [pin_of $latch Q] connect $net
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
    return $latch
}

proc hop {from to} {
    if {![llength $from]} {
        return 0
    }
    expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

set chains_file [open $results/scan_chains.txt w]
puts $chains_file "# Scan chains of $level in shift order, from scan_in to scan_out, written by the stitch stage"
puts $chains_file "# chain INDEX SCAN_IN SCAN_OUT FLOPS LOCKUPS, then one line an element:"
puts $chains_file "#   flop INSTANCE MASTER CLOCK OUTPUT, lockup INSTANCE MASTER CLOCK OUTPUT, partition INSTANCE CHAIN FLOPS"
set summary {}
set chain 0
foreach order $orders {
    set lines {}
    set flops 0
    set lockups 0
    set wire 0
    set source_net ""
    set source_clock ""
    set source_clock_net ""
    set source_location {}
    foreach element $order {
        set kind [lindex $element 0]

        # Lockup latch where the partition ends, before a partition, and at a clock change
        set crossing [expr {$kind eq "lockup"}]
        if {$source_clock ne "" && ($kind eq "partition" || ($kind eq "unit" && [lindex $element 1 2] ne $source_clock))} {
            set crossing 1
        }
        if {$crossing} {
            set latch [add_lockup $chain $source_net $source_clock_net $source_location]
            set source_net [[pin_of $latch Q] getNet]
            lappend lines "lockup [$latch getName] [[$latch getMaster] getName] $source_clock Q"
            incr lockups
        }

        if {$kind eq "port"} {
            set bterm [$block findBTerm [lindex $element 1]]
            set location [bterm_location $bterm]
            incr wire [hop $source_location $location]
            if {$source_net eq ""} {
                set source_net [$bterm getNet]
            } elseif {[llength [$source_net getITerms]] == 1} {
                # A lockup latch drives the port's own net
                set latch_output [driver_of $source_net]
                $latch_output disconnect
                odb::dbNet_destroy $source_net
                $latch_output connect [$bterm getNet]
            } else {
                # The last flop's output net takes the port
                set port_net [$bterm getNet]
                $bterm disconnect
                $bterm connect $source_net
                if {![llength [$port_net getITerms]]} {
                    odb::dbNet_destroy $port_net
                }
            }
            set source_location $location
        } elseif {$kind eq "partition"} {
            lassign $element - partition block_chain
            set scan_input [pin_of $partition "scan_in\[$block_chain\]"]
            attach $scan_input $source_net
            incr wire [hop $source_location [iterm_location $scan_input]]
            set block_flops [lindex $block_lengths $block_chain]
            lappend lines "partition [$partition getName] $block_chain $block_flops"
            incr flops $block_flops
            # The partition's chain ends on its own lockup latch
            set scan_output [pin_of $partition "scan_out\[$block_chain\]"]
            set source_net [output_net $scan_output]
            set source_location [iterm_location $scan_output]
            set source_clock ""
        } elseif {$kind eq "unit"} {
            lassign [lindex $element 1] x y clock members
            incr wire [hop $source_location [list $x $y]]
            foreach inst $members {
                attach [pin_of $inst SI] $source_net
                set source_net [output_net [pin_of $inst QN]]
                lappend lines "flop [$inst getName] [[$inst getMaster] getName] $clock QN"
                incr flops
            }
            set source_location [list $x $y]
            set source_clock $clock
            set source_clock_net [[pin_of [lindex $members end] CLK] getNet]
        }
    }
    puts $chains_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flops $lockups"
    puts $chains_file [join $lines "\n"]
    lappend summary [list $chain $flops $lockups [microns $wire]]
    incr chain
}
close $chains_file

# scan_en: the old fan-out goes, and a tree of buffers takes its sinks in clusters by location, level by level
set scan_enable [[$block findBTerm scan_en] getNet]
set sinks {}
foreach sink [strip_buffers $scan_enable] {
    lassign $sink iterm inversions
    set pin [[$iterm getMTerm] getName]
    if {$inversions % 2 || $pin ni {SE scan_en}} {
        error "scan_en reaches [[$iterm getInst] getName]/$pin through $inversions inversions"
    }
    $iterm disconnect
    lappend sinks [list {*}[iterm_location $iterm] $iterm]
}
foreach inst $scan_flops {
    set iterm [pin_of $inst SE]
    if {[$iterm getNet] ne "NULL"} {
        error "[$inst getName]/SE is on [[$iterm getNet] getName], not on the scan_en tree"
    }
}

# Clusters of at most limit points, cut across the longer side in proportion to the clusters on each part
proc clusters {points limit} {
    set count [llength $points]
    set parts [expr {($count + $limit - 1) / $limit}]
    if {$parts <= 1} {
        return [list $points]
    }
    lassign [bounds $points] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set cut [expr {round(double($count) * ($parts / 2) / $parts)}]
    concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $limit] [clusters [lrange $sorted $cut end] $limit]
}

set buffers 0
set tree_levels 0
while {[llength $sinks] > $scan_enable_fanout} {
    set drivers {}
    foreach cluster [clusters $sinks $scan_enable_fanout] {
        set name "scan_en_buffer_$buffers"
        incr buffers
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_out]
        [pin_of $buffer Y] connect $net
        set x 0
        set y 0
        foreach sink $cluster {
            [lindex $sink 2] connect $net
            set x [expr {$x + [lindex $sink 0]}]
            set y [expr {$y + [lindex $sink 1]}]
        }
        # The buffer goes to the sink nearest the cluster's centre, which keeps it out of the SRAMs
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        set best_distance 1e12
        foreach sink $cluster {
            lassign $sink sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set location [list $sink_x $sink_y]
            }
        }
        lassign $location x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend drivers [list $x $y [pin_of $buffer A]]
    }
    set sinks $drivers
    incr tree_levels
}
foreach sink $sinks {
    [lindex $sink 2] connect $scan_enable
}
puts "Stitch: scan_en tree of $buffers buffers in $tree_levels levels, [llength $sinks] on the port"

connect_supplies
save_stage 4_stitched

# Summary
set lengths {}
foreach item $summary {
    lassign $item chain flops lockups wire
    lappend lengths $flops
    puts [format "Stitch: chain %2d  %5d flops  %d lockups  %7.0f um between elements" $chain $flops $lockups $wire]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "Stitch: %d chains of %d to %d flops (spread %.2f%%), %d lockup latches" [llength $lengths] \
    $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $lockup_count]
