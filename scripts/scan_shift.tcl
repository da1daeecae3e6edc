#!/usr/bin/env tclsh
# Scan shift check of a netlist against its chain order:
#   scan_shift.tcl -folder DIR -simulate COMMAND -chains FILE ?-block-chains FILE? FILE...
#
# The files (cell models, netlists, memory models and the bench) go into DIR/files.f in the order given, and the
# command must read that list. The expected length and parity of each chain go into DIR/expect.txt, which the bench
# reads through +chains. The check passes only when the simulator exits 0 and the bench passes every chain.

proc fail {message} {
    puts "scan shift: FAIL, $message"
    exit 1
}

proc readable {file} {
    if {![file isfile $file] || ![file readable $file]} {
        fail "missing or unreadable input $file"
    }
}

# Arguments
set options [dict create -block-chains "" -count 0 -spread 100]
set files {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {$word in {-folder -simulate -chains -block-chains -count -spread}} {
        dict set options $word [lindex $argv [incr i]]
    } else {
        lappend files $word
    }
}
foreach option {-folder -simulate -chains} {
    if {![dict exists $options $option] || [dict get $options $option] eq ""} {
        fail "no $option given"
    }
}
set folder [dict get $options -folder]
if {![llength $files]} {
    fail "no netlist or bench files given"
}

# Chains of an order file: index, flops, inversions. Each flop's inverting output counts once, a lockup latch's
# output none, and a partition line adds the partition chain's flops and inversions.
proc read_chains {file {block {}}} {
    readable $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set chains [dict create]
    set current -1
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
        switch -- [lindex $words 0] {
            chain {
                lassign $words - current - - flops lockups
                dict set chains $current [dict create listed $flops listed_lockups $lockups flops 0 lockups 0 inversions 0]
            }
            flop - lockup {
                if {$current < 0} {
                    fail "$file lists a cell before its first chain"
                }
                set kind [lindex $words 0]
                dict with chains $current {
                    incr ${kind}s
                    incr inversions [expr {[lindex $words end] eq "QN"}]
                }
            }
            partition {
                lassign $words - instance block_chain block_flops
                if {![dict exists $block $block_chain]} {
                    fail "$file passes through chain $block_chain of $instance, which the partition's order lacks"
                }
                set inner [dict get $block $block_chain]
                if {[dict get $inner flops] != $block_flops} {
                    fail "$file counts $block_flops flops in $instance chain $block_chain, its order has [dict get $inner flops]"
                }
                dict with chains $current {
                    incr flops $block_flops
                    incr inversions [dict get $inner inversions]
                }
            }
            default {
                fail "$file has an unknown line: $line"
            }
        }
    }
    if {![dict size $chains]} {
        fail "$file lists no chain"
    }
    dict for {index chain} $chains {
        if {[dict get $chain flops] != [dict get $chain listed] || [dict get $chain lockups] != [dict get $chain listed_lockups]} {
            fail "$file: chain $index lists [dict get $chain flops] flops and [dict get $chain lockups] lockups against its header"
        }
    }
    return $chains
}

set block {}
if {[dict get $options -block-chains] ne ""} {
    set block [read_chains [dict get $options -block-chains]]
}
set chains [read_chains [dict get $options -chains] $block]

# Expected lengths and parities
file mkdir $folder/cells
set expect [open $folder/expect.txt w]
set lengths {}
dict for {index chain} $chains {
    puts $expect "chain $index [dict get $chain flops] [expr {[dict get $chain inversions] % 2}]"
    lappend lengths [dict get $chain flops]
}
close $expect
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "scan shift: %d chains of %d to %d flops (spread %.2f%%)" [llength $lengths] $shortest $longest $spread]

# Chain targets: the number of chains, and their lengths within the given spread of each other
set count [dict get $options -count]
if {$count && [llength $lengths] != $count} {
    fail "[llength $lengths] chains, the target is $count"
}
if {$spread > [dict get $options -spread]} {
    fail [format "chain lengths spread %.2f%%, the target is at most %s%%" $spread [dict get $options -spread]]
}

# File list. The kit models only its regular-threshold cells, and the netlists also use the low and super-low
# threshold ones, so each such file gets two renamed copies without the primitives it already defines.
set list [open $folder/files.f w]
foreach file $files {
    readable $file
    puts $list $file
    if {![regexp {_RVT_} [file tail $file]]} continue
    set channel [open $file]
    set text [read $channel]
    close $channel
    set cells {}
    set inside 0
    foreach line [split $text "\n"] {
        if {[string match "primitive*" $line]} {
            set inside 1
        }
        if {!$inside} {
            lappend cells $line
        }
        if {[string match "endprimitive*" $line]} {
            set inside 0
        }
    }
    set cells [join $cells "\n"]
    foreach flavour {L SL} {
        set copy $folder/cells/[string map [list _RVT_ _${flavour}VT_] [file tail $file]]
        set channel [open $copy w]
        puts -nonewline $channel [regsub -all {_ASAP7_75t_R\M} $cells "_ASAP7_75t_$flavour"]
        close $channel
        puts $list $copy
    }
}
close $list

# Simulation
set log $folder/scan_shift.log
set start [clock milliseconds]
set status [catch {exec -ignorestderr sh -c "[dict get $options -simulate] +chains=$folder/expect.txt > $log 2>&1"}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set channel [open $log]
set output [read $channel]
close $channel
set passed 0
set failures 0
foreach line [split $output "\n"] {
    if {[string match "SCAN*" $line]} {
        puts $line
    }
    if {[string match "SCAN PASS*" $line]} {
        incr passed
    }
    if {[string match "*SCAN FAIL*" $line] || [string match "*FAIL" $line]} {
        incr failures
    }
}
if {$status == 0 && $passed == 1 && $failures == 0} {
    puts [format "scan shift: pass, %d chains in %.0f s ($log)" [llength $lengths] $seconds]
    exit 0
}
if {!$passed && !$failures} {
    puts [join [lrange [split [string trimright $output] "\n"] end-19 end] "\n"]
}
fail [format "simulator exit status %d, %d failure lines, %.0f s ($log)" $status $failures $seconds]
