# Synthesis of one level at the slow corner, from the SYNTH_ variables that the Makefile sets

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count 4

# Libraries and layout views. The first cell library sets the units, and the SRAM views come last.
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# Plain flops with a scan twin only: DFFHQx4 and DFFLQx4 have none, and the scan flops, clock gates and the
# smallest drive strengths are kept for later steps or barred for routing.
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set blackboxes [split [string trim $::env(SYNTH_BLACKBOXES)]]
set read_options {}
foreach box $blackboxes {
    if {$box ne ""} {
        lappend read_options -blackbox $box
    }
}
read_rtl -top $top {*}$read_options {*}$::env(SYNTH_RTL)

# Registers keep their names and polarity for scan, equivalence and the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Functional mode constraints
set ::env(TLSRX_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/synth.v
