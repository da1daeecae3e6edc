# Picture of a placed or routed level, for the README and the run records
#   PICTURE_DEF, PICTURE_PNG, and at the top PICTURE_BLOCK_LEFS; run with QT_QPA_PLATFORM=offscreen

foreach name {PICTURE_DEF PICTURE_PNG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "layout_picture: $name is not set"
        exit 1
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x256.lef
if {[info exists ::env(PICTURE_BLOCK_LEFS)]} {
    set lefs [concat $lefs $::env(PICTURE_BLOCK_LEFS)]
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, with the power grid hidden, at about 4 pixels a micron. PICTURE_ROUTING=1 shows the signal and
# clock wires of a routed level; without it they are hidden.
set wires [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING) eq "1"}]
set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / 1000.0}]
# PICTURE_AREA, in microns as {x0 y0 x1 y1}, shows a part of the level at 12 pixels a micron
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area [list -area $::env(PICTURE_AREA)]
    set width_um [expr {3 * ([lindex $::env(PICTURE_AREA) 2] - [lindex $::env(PICTURE_AREA) 0])}]
}
save_image {*}$area -width [expr {int(min(1600, 4 * $width_um))}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal [expr {$wires ? "true" : "false"}]] \
    -display_option [list Nets/Clock [expr {$wires ? "true" : "false"}]] \
    [file normalize $::env(PICTURE_PNG)]
