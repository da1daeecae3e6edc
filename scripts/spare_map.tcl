# Boxes of a final level's spare clusters (unit 1), identity tie pairs (unit 2) and other cells, for scripts/unit_map.py
#   SPARE_MAP_DEF, SPARE_MAP_BOXES, and at the top SPARE_MAP_BLOCK_LEFS

foreach name {SPARE_MAP_DEF SPARE_MAP_BOXES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spare_map: $name is not set"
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
if {[info exists ::env(SPARE_MAP_BLOCK_LEFS)]} {
    foreach lef $::env(SPARE_MAP_BLOCK_LEFS) {
        read_lef $lef
    }
}
read_def $::env(SPARE_MAP_DEF)

set block [ord::get_db_block]
set file [open $::env(SPARE_MAP_BOXES) w]
set die [$block getDieArea]
puts $file "die [$die xMax] [$die yMax]"
set counts [dict create 0 0 1 0 2 0]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set unit M
    } elseif {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    } elseif {[string match spare_* $name]} {
        set unit 1
    } elseif {[regexp {\.u_(high|low)$} $name]} {
        set unit 2
    } else {
        set unit 0
    }
    if {$unit ne "M"} {
        dict incr counts $unit
    }
    puts $file "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
puts "spare_map: [dict get $counts 1] spare cells, [dict get $counts 2] identity tie cells, [dict get $counts 0] other cells"
