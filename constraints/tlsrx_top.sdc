# Block top constraints for every mode, in ps and fF. Each mode has its own file, which sets TLSRX_MODE and sources
# this one. The flow reads this file alone, in func.

set mode func
if {[info exists ::env(TLSRX_MODE)]} {
    set mode $::env(TLSRX_MODE)
}
if {$mode ni {func scan_shift scan_capture mbist}} {
    error "tlsrx_top.sdc: unknown mode $mode"
}
set scan_mode [expr {$mode in {scan_shift scan_capture}}]

# Clocks. The 1 GHz grade's constraints set grade_core_period before they read this file.
set functional_period 1176.0
if {[info exists grade_core_period]} {
    set functional_period $grade_core_period
}
set core_period [expr {$scan_mode ? 10000.0 : $functional_period}]
set ring_period [expr {$scan_mode ? 10000.0 : 5000.0}]
set tap_period 20000.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name jtag_tck -period $tap_period [get_ports jtag_tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# test_mode and scan_en are static in every mode and set the scan multiplexers
set_case_analysis $scan_mode [get_ports test_mode]
# scan_en is high only while the chains shift
set_case_analysis [expr {$mode eq "scan_shift"}] [get_ports scan_en]

# BIST select of the context SRAM wrappers, a register output that is high only while March C- runs. The flop has an
# inverting output, so its QN pin is held at the complement. Synthesis reads these constraints before the flops
# are mapped, when the register has no QN pin yet.
set bist_select_register {u_bist_ctrl.u_march.active*}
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Drivers and loads
set port_driver BUFx4_ASAP7_75t_R
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets, counted from the mean clock arrival at each domain's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set tap [at_mean_arrival jtag_tck]

proc port_budget {reference delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $delay $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# Receive stream, west edge
port_budget $core 530 [get_ports {rx_valid rx_first rx_last rx_data[*]}] [get_ports rx_ready]

# Egress to DMA, east edge
port_budget $core 590 [get_ports tx_ready] [get_ports {tx_valid tx_first tx_last tx_data[*]}]

# Context manager, north edge
set cm_inputs [get_ports {cm_req_ready cm_rsp_valid cm_rsp_sync cm_rsp_data[*]}]
set cm_outputs [get_ports {cm_req_valid cm_req_kind[*] cm_req_conn[*] cm_req_wb_valid cm_req_wb_conn[*] cm_req_wb_seq[*] cm_rsp_ready}]
port_budget $core 640 $cm_inputs $cm_outputs

# Register ring, south edge
port_budget $ring 2000 [get_ports {ring_in_valid ring_in_data[*]}] [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports keep half the core period outside, which is 5 ns in the scan modes
port_budget $core [expr {round(0.5 * $core_period)}] [get_ports {scan_in[*] scan_en test_mode}] [get_ports {scan_out[*]}]

# JTAG: TMS and TDI are sampled on the rising edge of TCK
port_budget $tap 10000 [get_ports {jtag_tms jtag_tdi}] {}
# TDO changes on the falling edge and the host samples it on the next falling edge, so its budget counts from that
# edge and leaves 10 ns for the path from the TDO register to the pin
set_output_delay {*}$tap -clock_fall -max 10000 [get_ports jtag_tdo]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports jtag_tdo]

# Asynchronous inputs. Each gets its own domain's clock with no delay, so that the timer starts its paths, and then
# a bound on the wire in place of the clock's requirement.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_input_delay {*}$tap 0 [get_ports jtag_trst_n]
# rst_n enters the core's two-flop reset synchronizer, which needs only a bounded wire, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer's first stage has no hold relation with an asynchronous pin
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n enters the ring node's own two-flop synchronizer, bounded to one ring period
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer's first stage has no hold relation with an asynchronous pin
set_false_path -hold -from [get_ports ring_rst_n]
# jtag_trst_n clears the TAP flops directly, IEEE 1149.1 style, and is bounded to half a TCK period
set_max_delay [expr {0.5 * $tap_period}] -ignore_clock_latency -from [get_ports jtag_trst_n]
# The asynchronous clear has no removal relation with TCK, which may be stopped while TRST is low
set_false_path -hold -from [get_ports jtag_trst_n]

# Clock domain crossings. Each is a level or a pulse into a two-flop synchronizer, or a word that a four-phase
# handshake holds still while the other side loads it. The exceptions name the synchronizers' first stages and the
# loading registers by their D pins, because shift enters every scan flop on SI and must stay timed across domains.
set ring_to_core_first [get_pins {u_ring_node.u_core.u_enable_sync.meta*/D u_ring_node.u_core.u_inv_sync.meta*/D
    u_ring_node.u_core.u_snapshot_sync.meta*/D}]
set core_to_ring_first [get_pins {u_ring_node.u_inv_ack_sync.meta*/D u_ring_node.u_snapshot_ack_sync.meta*/D
    u_ring_node.u_core_status_sync.meta*/D}]
set tap_to_core_first [get_pins {u_bist_ctrl.u_start_sync.meta*/D u_bist_ctrl.u_status_sync.meta*/D}]
set core_to_tap_first [get_pins {u_tap.u_start_ack_sync.meta*/D u_tap.u_status_ack_sync.meta*/D}]
set command_copy [get_pins {u_ring_node.u_core.inv_conn*/D u_ring_node.u_core.inv_all*/D}]
# The counter snapshot's bits share their name's start with the request flop beside them
set snapshot_copy {}
foreach pin [get_pins u_ring_node.snapshot*/D] {
    if {![string match *snapshot_req* [get_full_name $pin]]} {
        lappend snapshot_copy $pin
    }
}
set status_copy [get_pins {u_tap.status_copy*/D}]

if {!$scan_mode} {
    # Ring commands into the core, asynchronous in func and mbist only: the dispatch enable and the invalidate and
    # snapshot requests through their synchronizers, and the invalidate command word beside them
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] \
        -to [concat $ring_to_core_first $command_copy]
    # No hold relation at the first stages of the ring-to-core synchronizers
    set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_first
    # Acknowledges, core status and the counter snapshot back to the ring, asynchronous in func and mbist only
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [concat $core_to_ring_first $snapshot_copy]
    # No hold relation at the first stages of the core-to-ring synchronizers
    set_false_path -hold -from [get_clocks clk] -to $core_to_ring_first

    # Shift through the lockup latches between the core and ring segments of a chain carries nothing in func and
    # mbist, where scan_en holds every scan flop on its D input. With the clocks asynchronous it gets the crossings'
    # bound and no hold relation. A lockup latch takes the launching side's clock, so the core's latches that reach
    # ring registers and the ring's latches are exactly these. The chains are stitched after global placement, so
    # earlier stages have no latches.
    if {[llength [get_cells -quiet scan_lockup_*]]} {
        set core_latches [all_registers -clock clk -level_sensitive -cells]
        set ring_latches [all_registers -clock ring_clk -level_sensitive -cells]
        set_max_delay $core_period -ignore_clock_latency -from $core_latches -to [get_clocks ring_clk]
        set_max_delay $core_period -ignore_clock_latency -from $ring_latches -to [get_clocks clk]
        # No hold relation on an idle shift path between asynchronous clocks
        set_false_path -hold -from $core_latches -to [get_clocks ring_clk]
        set_false_path -hold -from $ring_latches -to [get_clocks clk]
    }
}
# In the scan modes the tester drives clk and ring_clk from one clock, but their trees are built apart, the core's
# about 200 ps later than the ring's at SS. Shift crosses between them only through lockup latches, and that is
# timed. A capture into the first stage of a crossing's synchronizer has no hold relation, as in func and mbist, and
# its captured value is unknown to the pattern generator.
if {$scan_mode} {
    set_false_path -hold -from [get_clocks clk] -to $core_to_ring_first
    set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_first
}
# The core loads the invalidate command word only on the synchronized request, while the ring holds it still, so
# the load has no hold relation in func and mbist. In the scan modes the ring's edge comes first and a capture into
# the word is a race like a first stage's, so its captured value is unknown to the pattern generator as well.
set_false_path -hold -from [get_clocks ring_clk] -to $command_copy

# MBIST start and status requests from the TAP into the core, asynchronous in every mode
set_max_delay $core_period -ignore_clock_latency -from [get_clocks jtag_tck] -to $tap_to_core_first
# No hold relation at the first stages of the TAP-to-core synchronizers
set_false_path -hold -from [get_clocks jtag_tck] -to $tap_to_core_first
# MBIST acknowledges and the status word back to the TAP, asynchronous in every mode
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [concat $core_to_tap_first $status_copy]
# No hold relation at the first stages of the core-to-TAP synchronizers
set_false_path -hold -from [get_clocks clk] -to $core_to_tap_first
