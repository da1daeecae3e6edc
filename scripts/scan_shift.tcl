#!/usr/bin/env tclsh
# Scan shift check of a netlist against its chain order file:
#   scan_shift.tcl -folder DIR -simulate COMMAND -chains FILE -bench MODULE -design INSTANCE ?-block-chains FILE?
#       ?-count CHAINS? ?-spread PERCENT? ?-sram-hold assert|count? FILE...
#
# The command must read DIR/files.f, which lists the SRAM monitor, the files given and then DIR/scan_order.sv, and
# take tlsrx_scan_order as its top module. That module holds the bench MODULE and checks every cell of INSTANCE in
# its place in the chain order. The bench reads each chain's length and inversion from DIR/expect.txt through +chains.
#
# Every SRAM's ce_in and we_in must stay low through the shift. With -sram-hold count the accesses are counted and
# printed but do not fail the check, which serves release 1.0's netlists, whose SRAMs the scan modes do not hold.
# The setting comes from the option, else from SCAN_SRAM_HOLD in the environment, else it is assert.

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
set options [dict create -block-chains "" -count 0 -spread 100 -sram-hold assert]
if {[info exists ::env(SCAN_SRAM_HOLD)] && $::env(SCAN_SRAM_HOLD) ne ""} {
    dict set options -sram-hold $::env(SCAN_SRAM_HOLD)
}
set files {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {$word in {-folder -simulate -chains -block-chains -count -spread -bench -design -sram-hold}} {
        dict set options $word [lindex $argv [incr i]]
    } else {
        lappend files $word
    }
}
foreach option {-folder -simulate -chains -bench -design} {
    if {![dict exists $options $option] || [dict get $options $option] eq ""} {
        fail "no $option given"
    }
}
set folder [dict get $options -folder]
set sram_hold [dict get $options -sram-hold]
if {$sram_hold ni {assert count}} {
    fail "-sram-hold is assert or count, not $sram_hold"
}
if {![llength $files]} {
    fail "no netlist or bench files given"
}

# Chains of an order file: {index {flops lockups inversion cells}}, each cell {kind position name domain inversion}.
# Positions run from 1 at scan_in without a gap, and the header's counts must match the lines below it.
proc read_chains {file} {
    readable $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set chains [dict create]
    set cell_lists [dict create]
    set current -1
    set number 0
    foreach line [split $text "\n"] {
        incr number
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
        set kind [lindex $words 0]
        if {$kind eq "chain"} {
            if {[llength $words] != 7} {
                fail "$file line $number: a chain line has seven words"
            }
            lassign $words - current - - flops lockups inversion
            dict set chains $current [dict create flops $flops lockups $lockups inversion $inversion]
            dict set cell_lists $current {}
            continue
        }
        if {$current < 0} {
            fail "$file line $number lists a cell before its first chain"
        }
        switch -- $kind {
            flop {
                if {[llength $words] != 5} {
                    fail "$file line $number: a flop line has five words"
                }
                lassign $words - position name domain inversion
            }
            lockup {
                if {[llength $words] != 4} {
                    fail "$file line $number: a lockup line has four words"
                }
                lassign $words - name domain inversion
                set position ""
            }
            default {
                fail "$file line $number is not a chain, flop or lockup line: $line"
            }
        }
        if {$inversion ni {0 1}} {
            fail "$file line $number: the inversion is 0 or 1"
        }
        dict lappend cell_lists $current [list $kind $position $name $domain $inversion]
    }
    if {![dict size $chains]} {
        fail "$file lists no chain"
    }
    dict for {index cells} $cell_lists {
        dict set chains $index cells $cells
    }
    dict for {index chain} $chains {
        set flops 0
        set lockups 0
        foreach cell [dict get $chain cells] {
            lassign $cell kind position
            if {$kind eq "flop"} {
                incr flops
                if {$position != $flops} {
                    fail "$file: chain $index lists flop $position in place $flops"
                }
            } else {
                incr lockups
                if {$flops == 0} {
                    fail "$file: chain $index starts on a lockup latch, which the order check does not handle"
                }
            }
        }
        if {$flops != [dict get $chain flops] || $lockups != [dict get $chain lockups]} {
            fail "$file: chain $index lists $flops flops and $lockups lockups against its header"
        }
    }
    return $chains
}

set chains [read_chains [dict get $options -chains]]

# A block top's chains each pass through one whole partition chain, named INSTANCE/CELL, with one inversion added
# to the partition's own throughout
if {[dict get $options -block-chains] ne ""} {
    set block_file [dict get $options -block-chains]
    set block [read_chains $block_file]
    set used [dict create]
    dict for {index chain} $chains {
        set inner {}
        set prefixes {}
        set places {}
        set place 0
        foreach cell [dict get $chain cells] {
            lassign $cell kind position name domain inversion
            if {[regexp {^([^/]+)/(.+)$} $name -> prefix rest]} {
                lappend inner [list $kind $rest $domain $inversion]
                lappend prefixes $prefix
                lappend places $place
            }
            incr place
        }
        if {![llength $inner]} {
            fail "chain $index passes through no partition chain"
        }
        set prefixes [lsort -unique $prefixes]
        if {[llength $prefixes] != 1 || [lindex $places end] - [lindex $places 0] + 1 != [llength $places]} {
            fail "chain $index passes through partitions [join $prefixes {, }] in more than one run of cells"
        }
        set prefix [lindex $prefixes 0]
        set match ""
        dict for {block_index block_chain} $block {
            set names [lmap cell [dict get $block_chain cells] {lindex $cell 2}]
            if {$names eq [lmap cell $inner {lindex $cell 1}]} {
                set match $block_index
            }
        }
        if {$match eq ""} {
            fail "chain $index: its cells in $prefix are no whole chain of $block_file"
        }
        if {[dict exists $used "$prefix $match"]} {
            fail "chain $index passes through $prefix chain $match, which chain [dict get $used "$prefix $match"] also takes"
        }
        dict set used "$prefix $match" $index
        set offsets {}
        foreach cell $inner block_cell [dict get $block $match cells] {
            lassign $cell kind rest domain inversion
            if {$domain ne "$prefix/[lindex $block_cell 3]"} {
                fail "chain $index: $prefix/$rest is in domain $domain, the partition's file has [lindex $block_cell 3]"
            }
            lappend offsets [expr {$inversion ^ [lindex $block_cell 4]}]
        }
        if {[llength [lsort -unique $offsets]] != 1} {
            fail "chain $index: the inversions of its $prefix cells do not follow the partition's file"
        }
    }
}

# Expected lengths and inversions for the bench
file mkdir $folder/cells
set expect [open $folder/expect.txt w]
set lengths {}
dict for {index chain} $chains {
    puts $expect "chain $index [dict get $chain flops] [dict get $chain inversion]"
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

# Order check. After each rising edge the bench's shift clock has given, flop P of a chain holds the bit that
# scan_in carried P - 1 edges earlier, inverted where the file says so; a lockup latch passes the flop before it
# while the clock is low. The module keeps the last scan_in bits of each chain and compares every cell's output
# with them once a cycle, late in the low phase, from the cycle in which the chain is full.
proc verilog_path {name} {
    set parts {}
    foreach part [split $name /] {
        if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $part]} {
            lappend parts $part
        } else {
            lappend parts "\\$part "
        }
    }
    join $parts .
}

set bench [dict get $options -bench]
set design [dict get $options -design]
set order_file $folder/scan_order.sv
set channel [open $order_file w]
puts $channel "// Generated by scripts/scan_shift.tcl from [dict get $options -chains]: the order check of every chain"
puts $channel "module tlsrx_scan_order;"
puts $channel ""
puts $channel "  $bench bench ();"
puts $channel ""
puts $channel "  int edges = 0;"
puts $channel "  int checked \[[dict size $chains]\];"
puts $channel "  int mismatches \[[dict size $chains]\];"
puts $channel ""
puts $channel "  always @(posedge bench.clk) begin"
puts $channel "    edges <= edges + 1;"
puts $channel "  end"
dict for {index chain} $chains {
    set flops [dict get $chain flops]
    set cells [dict get $chain cells]
    set top [expr {[llength $cells] - 1}]
    set observed {}
    set expected {}
    set place -1
    foreach cell $cells {
        lassign $cell kind position name domain inversion
        if {$kind eq "flop"} {
            set place [expr {$position - 1}]
            lappend observed "    bench.$design.[verilog_path $name].QN"
            set pin_inversion [expr {1 - $inversion}]
        } else {
            lappend observed "    bench.$design.[verilog_path $name].Q"
            set pin_inversion $inversion
        }
        lappend expected "    [expr {$pin_inversion ? "~" : ""}]window_$index\[$place\]"
    }
    puts $channel ""
    puts $channel "  // Chain $index"
    puts $channel "  logic \[[expr {$flops - 1}]:0\] window_$index;"
    puts $channel "  wire \[$top:0\] observed_$index = {"
    puts $channel [join [lreverse $observed] ",\n"]
    puts $channel "  };"
    puts $channel "  wire \[$top:0\] expected_$index = {"
    puts $channel [join [lreverse $expected] ",\n"]
    puts $channel "  };"
    puts $channel ""
    puts $channel "  always @(posedge bench.clk) begin"
    puts $channel "    window_$index <= {window_$index\[[expr {$flops - 2}]:0\], bench.scan_in\[$index\]};"
    puts $channel "  end"
}
puts $channel ""
puts $channel "  initial begin"
puts $channel "    forever begin"
puts $channel "      @(negedge bench.clk);"
puts $channel "      #0.5;"
dict for {index chain} $chains {
    set flops [dict get $chain flops]
    set top [expr {[llength [dict get $chain cells]] - 1}]
    puts $channel "      if (edges >= $flops) begin"
    puts $channel "        checked\[$index\]++;"
    puts $channel "        if (observed_$index !== expected_$index) begin"
    puts $channel "          for (int k = 0; k <= $top; k++) begin"
    puts $channel "            if (observed_$index\[k\] !== expected_$index\[k\]) begin"
    puts $channel "              if (mismatches\[$index\] < 4) begin"
    puts $channel "                \$display(\"SCAN ORDER chain $index entry %0d cycle %0d: observed %b, expected %b\", k, edges,"
    puts $channel "                         observed_$index\[k\], expected_$index\[k\]);"
    puts $channel "              end"
    puts $channel "              mismatches\[$index\]++;"
    puts $channel "            end"
    puts $channel "          end"
    puts $channel "        end"
    puts $channel "      end"
}
puts $channel "    end"
puts $channel "  end"
puts $channel ""
puts $channel "  final begin"
puts $channel "    int failed;"
puts $channel "    failed = 0;"
dict for {index chain} $chains {
    set cells [llength [dict get $chain cells]]
    puts $channel "    \$display(\"SCAN ORDER chain $index: $cells cells over %0d cycles, %0d mismatches\", checked\[$index\],"
    puts $channel "             mismatches\[$index\]);"
    puts $channel "    failed += mismatches\[$index\] != 0 || checked\[$index\] < [expr {3 * [dict get $chain flops]}];"
}
puts $channel "    if (failed == 0) begin"
puts $channel "      \$display(\"SCAN ORDER PASS [dict size $chains] chains\");"
puts $channel "    end else begin"
puts $channel "      \$display(\"SCAN ORDER FAIL %0d of [dict size $chains] chains\", failed);"
puts $channel "    end"
puts $channel "  end"
puts $channel ""
puts $channel "endmodule"
close $channel

# File list. The kit models only its regular-threshold cells, and the netlists also use the low and super-low
# threshold ones, so each such file gets two renamed copies without the primitives it already defines. The SRAM
# monitor comes first, since the bench reads its package.
set monitor [file join [file dirname [file dirname [file normalize [info script]]]] tb scan tlsrx_scan_sram_monitor.sv]
readable $monitor
set list [open $folder/files.f w]
puts $list $monitor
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
puts $list $order_file
close $list

# Simulation
set log $folder/scan_shift.log
set start [clock milliseconds]
set status [catch {exec -ignorestderr sh -c "[dict get $options -simulate] +chains=$folder/expect.txt > $log 2>&1"}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# The bench's verdict and the order check's, with the instance behind each mismatched entry
set channel [open $log]
set output [read $channel]
close $channel
set passed 0
set order_passed 0
set failures 0
set sram_counts {}
foreach line [split $output "\n"] {
    if {[regexp {^SCAN SRAM (\d+) models of (\d+): (\d+) enabled, (\d+) written, (\d+) unknown} $line -> \
            models srams enabled written unknown]} {
        set sram_counts [list $models $srams $enabled $written $unknown]
        continue
    }
    if {[regexp {^SCAN ORDER chain (\d+) entry (\d+) } $line -> index entry]} {
        lassign [lindex [dict get $chains $index cells] $entry] kind position name
        append line " ($kind $position $name)"
    }
    if {[string match "SCAN*" $line]} {
        puts $line
    }
    if {[string match "SCAN PASS*" $line]} {
        incr passed
    }
    if {[string match "SCAN ORDER PASS*" $line]} {
        incr order_passed
    }
    if {[string match "*SCAN FAIL*" $line] || [string match "*SCAN ORDER FAIL*" $line] || [string match "*FAIL" $line]} {
        incr failures
    }
}

# SRAM accesses while shifting, one line for the level. A count of models other than the bench's fails in either
# setting, since a model that the monitor missed would pass unseen.
set sram_failure ""
if {[llength $sram_counts]} {
    lassign $sram_counts models srams enabled written unknown
    set accesses [expr {$enabled + $written + $unknown}]
    set line [format "Scan shift: SRAM accesses while shifting: %d enabled, %d written, %d unknown" $enabled $written \
        $unknown]
    if {$models != $srams || $models == 0} {
        puts "$line ($models SRAM models found, the level has $srams)"
        set sram_failure "$models SRAM models found in the netlist, the level has $srams"
    } elseif {$accesses == 0} {
        puts "$line ($models SRAMs), held as required"
    } elseif {$sram_hold eq "assert"} {
        puts "$line ($models SRAMs), not allowed"
        set sram_failure "$accesses SRAM accesses while shifting, where every SRAM must be held"
    } else {
        puts "$line ($models SRAMs), counted but not asserted, as set for release 1.0's netlists (-sram-hold count)"
    }
} elseif {$passed || $failures} {
    set sram_failure "the bench printed no SRAM count"
}

if {$status == 0 && $passed == 1 && $order_passed == 1 && $failures == 0 && $sram_failure eq ""} {
    puts [format "scan shift: pass, %d chains in order in %.0f s ($log)" [llength $lengths] $seconds]
    exit 0
}
if {$sram_failure ne "" && $status == 0 && $passed == 1 && $order_passed == 1 && $failures == 0} {
    fail [format "%s, %.0f s ($log)" $sram_failure $seconds]
}
if {!$passed && !$failures} {
    puts [join [lrange [split [string trimright $output "\n"] "\n"] end-19 end] "\n"]
}
fail [format "simulator exit status %d, %d failure lines%s, %.0f s ($log)" $status $failures \
    [expr {$sram_failure eq "" ? "" : ", $sram_failure"}] $seconds]
