# Wiring of the identity bits' tie pairs
# Each pair's two output pins are vertical M1 bars in one row. One M2 bar on a track that crosses both belongs to the
# bit's net, and one via joins it to the pin of the bit's value. Moving that via to the other pin, and the two cells
# between the bit's net and the stub net, changes the bit. The bar reaches past both pins by the via's M2 enclosure,
# and the via's M1 enclosure lies inside the pin, so only the V1 cut moves in the drawn layout.

# Identity pairs by the nets that the spares stage named: bit net, stub net, and the cells on each
proc identity_bits {} {
    set block [ord::get_db_block]
    set bits {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![string match *.bit $name]} continue
        set bit [string range $name 0 end-4]
        set stub [$block findNet $bit.stub]
        set high [$block findInst $bit.u_high]
        set low [$block findInst $bit.u_low]
        if {$stub eq "NULL" || $high eq "NULL" || $low eq "NULL"} continue
        lappend bits [list $bit $net $stub $high $low]
    }
    return $bits
}

# The vertical M1 bar of a tie cell's output pin: x of its centre and its span in y, placed
proc output_bar {inst} {
    set master [$inst getMaster]
    set best ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M1"} continue
                set height [expr {[$box yMax] - [$box yMin]}]
                if {$best eq "" || $height > [lindex $best 3]} {
                    set best [list [$box xMin] [$box xMax] [$box yMin] $height [$box yMax]]
                }
            }
        }
    }
    lassign $best x_min x_max y_min height y_max
    lassign [$inst getLocation] x y
    set cell_height [$master getHeight]
    if {[$inst getOrient] eq "MX"} {
        lassign [list [expr {$cell_height - $y_max}] [expr {$cell_height - $y_min}]] y_min y_max
    }
    list [expr {$x + ($x_min + $x_max) / 2}] [expr {$y + $y_min}] [expr {$y + $y_max}]
}

# The M2 track for a pair's bar: the one nearest the middle of the span that both pins cover, with room for the
# via's M1 enclosure
proc bar_track {high low} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [$tech findLayer M2]]
    lassign [output_bar $high] high_x high_bottom high_top
    lassign [output_bar $low] low_x low_bottom low_top
    set enclosure 11
    set bottom [expr {max($high_bottom, $low_bottom) + $enclosure}]
    set top [expr {min($high_top, $low_top) - $enclosure}]
    set middle [expr {($bottom + $top) / 2.0}]
    set best ""
    foreach y [$grid getGridY] {
        if {$y < $bottom || $y > $top} continue
        if {$best eq "" || abs($y - $middle) < abs($best - $middle)} {
            set best $y
        }
    }
    if {$best eq ""} {
        error "no M2 track crosses both pins of [$high getName] and [$low getName]"
    }
    return $best
}

# The bar and the via, as fixed wiring ahead of global routing
proc draw_identity_wires {} {
    set tech [ord::get_db_tech]
    set m1 [$tech findLayer M1]
    set m2 [$tech findLayer M2]
    set via [$tech findVia VIA12]
    # The path's own extension is half its width, and the via's M2 enclosure reaches 5 nm further
    set bar_overhang 5
    set drawn 0
    foreach entry [identity_bits] {
        lassign $entry bit net stub high low
        set y [bar_track $high $low]
        set active [expr {[[$high findITerm H] getNet] eq $net ? $high : $low}]
        set idle [expr {$active eq $high ? $low : $high}]
        set active_x [lindex [output_bar $active] 0]
        set idle_x [lindex [output_bar $idle] 0]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $m2 FIXED
        $encoder addPoint [expr {min($active_x, $idle_x) - $bar_overhang}] $y
        $encoder addPoint [expr {max($active_x, $idle_x) + $bar_overhang}] $y
        $encoder newPath $m1 FIXED
        $encoder addPoint $active_x $y
        $encoder addTechVia $via
        $encoder end
        incr drawn
    }
    puts "Identity wires: $drawn bars drawn"
}

# Each bit's net must hold its bar and exactly one via inside the pair, on the pin of its value, and the stub net no
# wire. A miss fails the stage.
proc check_identity_wires {} {
    set misses {}
    set checked 0
    foreach entry [identity_bits] {
        lassign $entry bit net stub high low
        set y [bar_track $high $low]
        set active [expr {[[$high findITerm H] getNet] eq $net ? $high : $low}]
        set idle [expr {$active eq $high ? $low : $high}]
        set active_x [lindex [output_bar $active] 0]
        set idle_x [lindex [output_bar $idle] 0]
        set box [$high getBBox]
        set left [expr {min([$box xMin], [[$low getBBox] xMin])}]
        set right [expr {max([$box xMax], [[$low getBBox] xMax])}]
        set vias {}
        set bar 0
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend misses "$bit: no wire"
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set last ""
        while {1} {
            set op [$decoder next]
            if {$op == 12} break
            switch -- $op {
                0 - 1 - 2 {
                    set layer [[$decoder getLayer] getName]
                    set last ""
                }
                4 - 5 {
                    set point [$decoder getPoint]
                    if {$layer eq "M2" && $last ne ""} {
                        lassign $last x0 y0
                        lassign $point x1 y1
                        if {$y0 == $y && $y1 == $y && min($x0, $x1) <= min($active_x, $idle_x) \
                            && max($x0, $x1) >= max($active_x, $idle_x)} {
                            set bar 1
                        }
                    }
                    set last $point
                }
                6 - 7 {
                    set point [$decoder getPoint]
                    set via_name [expr {$op == 7 ? [[$decoder getTechVia] getName] : [[$decoder getVia] getName]}]
                    set layer [[$decoder getLayer] getName]
                    lassign $point x via_y
                    if {[string match *12* $via_name] && $x >= $left && $x <= $right \
                        && $via_y >= [$box yMin] && $via_y <= [$box yMax]} {
                        lappend vias $point
                    }
                    set last $point
                }
            }
        }
        if {!$bar} {
            lappend misses "$bit: no M2 bar across both pins"
        }
        if {$vias ne [list [list $active_x $y]]} {
            lappend misses "$bit: vias inside the pair at {$vias}, expected one at $active_x $y"
        }
        if {[$stub getWire] ne "NULL"} {
            lappend misses "$bit: the stub net has wire"
        }
        if {[llength [$stub getITerms]] != 1} {
            lappend misses "$bit: the stub net has [llength [$stub getITerms]] pins"
        }
        incr checked
    }
    puts "Identity wires: $checked bits checked, [llength $misses] misses"
    foreach miss $misses {
        puts "Identity wires: $miss"
    }
    if {[llength $misses]} {
        error "identity wires: [llength $misses] bits are not wired for a one-via change"
    }
}
