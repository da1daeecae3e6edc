# Scan flop swap after the power grid

source flow/setup.tcl
source $settings
load_design $results/2_power.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

proc excluded {name} {
    global scan_excluded
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> plain vt]} continue
    if {![dict exists $scan_twins $plain]} {
        if {[$master isSequential]} {
            lappend kept "[$inst getName] ([$master getName])"
        }
        continue
    }
    set name [$inst getName]
    if {[excluded $name]} {
        lappend kept "$name (excluded)"
        continue
    }

    # Same nets on the twin's pins, then the old flop goes and the twin takes its name. The scan input is tied to
    # the flop's own output until the chains are stitched by placement.
    set twin [$db findMaster [dict get $scan_twins $plain]_ASAP7_75t_$vt]
    set nets {}
    foreach iterm [$inst getITerms] {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

connect_supplies
puts "Scan swap: $swapped flops swapped, [llength $kept] sequential cells kept"
foreach line $kept {
    puts "  kept $line"
}
save_stage 3_scan
