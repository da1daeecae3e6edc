# Boxes of a placed level's cells by unit, for scripts/unit_map.py
#   UNIT_MAP_DEF, UNIT_MAP_BOXES, UNIT_MAP_UNITS (instance-name prefixes), and at the top UNIT_MAP_BLOCK_LEFS

foreach name {UNIT_MAP_DEF UNIT_MAP_BOXES UNIT_MAP_UNITS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "unit_map: $name is not set"
        exit 1
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
if {[info exists ::env(UNIT_MAP_BLOCK_LEFS)]} {
    foreach lef $::env(UNIT_MAP_BLOCK_LEFS) {
        read_lef $lef
    }
}
read_def $::env(UNIT_MAP_DEF)
source flow/regions.tcl

# Unit of each cell, 1 onwards in the order given, 0 for shared logic
set block [ord::get_db_block]
set owner [dict create]
set index 1
dict for {unit cells} [unit_cells $::env(UNIT_MAP_UNITS)] {
    foreach cell $cells {
        dict set owner $cell $index
    }
    incr index
}

# One line a cell or macro: unit (M for a macro), then the box in database units
set file [open $::env(UNIT_MAP_BOXES) w]
set die [$block getDieArea]
puts $file "die [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set unit M
    } elseif {[$master getType] ne "CORE"} {
        continue
    } elseif {[dict exists $owner $inst]} {
        set unit [dict get $owner $inst]
    } else {
        set unit 0
    }
    puts $file "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
