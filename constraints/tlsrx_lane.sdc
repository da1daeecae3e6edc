# Lane partition constraints for every mode, in ps and fF. Each mode has its own file, which sets TLSRX_MODE and
# sources this one. The flow reads this file alone, in func.

set mode func
if {[info exists ::env(TLSRX_MODE)]} {
    set mode $::env(TLSRX_MODE)
}
if {$mode ni {func scan_shift scan_capture mbist}} {
    error "tlsrx_lane.sdc: unknown mode $mode"
}
set scan_mode [expr {$mode in {scan_shift scan_capture}}]

# Core clock. The 1 GHz grade's constraints set grade_core_period before they read this file.
set functional_period 1176.0
if {[info exists grade_core_period]} {
    set functional_period $grade_core_period
}
set period [expr {$scan_mode ? 10000.0 : $functional_period}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode pins
# test_mode and scan_en are static in every mode and set the scan multiplexers
set_case_analysis $scan_mode [get_ports test_mode]
# scan_en is high only while the chains shift
set_case_analysis [expr {$mode eq "scan_shift"}] [get_ports scan_en]

# BIST select of the SRAM wrappers, a register output that is high only while March C- runs. The flop has an
# inverting output, so its QN pin is held at the complement. Synthesis reads these constraints before the flops
# are mapped, when the register has no QN pin yet.
set bist_select_register {u_march.active*}
# In mbist it stays free: the first operation, a write to address 0 whose chip enable is this register, leaves the
# engine at the edge where the select rises, so every multiplexer must switch within that cycle.
if {$mode ne "mbist" && [llength [get_pins -quiet $bist_select_register/QN]]} {
    # The SRAM address, data and enable multiplexers follow the functional inputs outside mbist
    set_case_analysis 1 [get_pins $bist_select_register/QN]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its paths take 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads. The partition's timing views are written without the drivers (TLSRX_VIEWS), because a
# driver would be counted into every arc of the view.
if {![info exists ::env(TLSRX_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# Port budgets: 60% of the period lies outside the lane, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.6 * $period)}]
set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan outputs
# Each chain ends in a lockup latch that is open while clk is low, so scan_out launches from the falling edge. In
# the scan modes the top's next flop takes it on the following rising edge, which leaves 30% of the period outside.
# In func and mbist no register takes it, because scan_en holds every receiving scan flop on its D input. The
# equivalence check of the placed lane proves this, since it finds the lane equal to its scan-free RTL with scan_en
# held low and scan_out taken off.
if {$scan_mode} {
    set_output_delay {*}$outside -max [expr {round(0.3 * $period)}] [get_ports scan_out*]
} else {
    set_false_path -to [get_ports scan_out*]
}
