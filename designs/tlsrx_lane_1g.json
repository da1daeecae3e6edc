{
  "top": "tlsrx_lane",
  "files": [
    "build/release/1.2/rtl/tlsrx_aes_dec.sv",
    "build/release/1.2/rtl/tlsrx_aes_inv_mix_column.sv",
    "build/release/1.2/rtl/tlsrx_aes_inv_sbox.sv",
    "build/release/1.2/rtl/tlsrx_aes_sbox.sv",
    "build/release/1.2/rtl/tlsrx_hash_constants.sv",
    "build/release/1.2/rtl/tlsrx_hash_core.sv",
    "build/release/1.2/rtl/tlsrx_hash_schedule.sv",
    "build/release/1.2/rtl/tlsrx_lane.sv",
    "build/release/1.2/rtl/tlsrx_lane_bulk.sv",
    "build/release/1.2/rtl/tlsrx_lane_cipher.sv",
    "build/release/1.2/rtl/tlsrx_lane_egress.sv",
    "build/release/1.2/rtl/tlsrx_lane_ingress.sv",
    "build/release/1.2/rtl/tlsrx_lane_out_stage.sv",
    "build/release/1.2/rtl/tlsrx_lane_plain.sv",
    "build/release/1.2/rtl/tlsrx_lane_slots.sv",
    "build/release/1.2/rtl/tlsrx_lane_verdict.sv",
    "build/release/1.2/rtl/tlsrx_march.sv",
    "build/release/1.2/rtl/tlsrx_sram_256x64.sv",
    "build/release/1.2/rtl/tlsrx_tail.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tlsrx_tb",
    "files": [
      "build/release/1.2/rtl/tlsrx_bist_ctrl.sv",
      "build/release/1.2/rtl/tlsrx_ctx_cache.sv",
      "build/release/1.2/rtl/tlsrx_dispatch.sv",
      "build/release/1.2/rtl/tlsrx_dispatch_lane_port.sv",
      "build/release/1.2/rtl/tlsrx_merge.sv",
      "build/release/1.2/rtl/tlsrx_reset_sync.sv",
      "build/release/1.2/rtl/tlsrx_ring_core.sv",
      "build/release/1.2/rtl/tlsrx_ring_node.sv",
      "build/release/1.2/rtl/tlsrx_sram_256x256.sv",
      "build/release/1.2/rtl/tlsrx_sync2.sv",
      "build/release/1.2/rtl/tlsrx_tap.sv",
      "build/release/1.2/rtl/tlsrx_top.sv",
      "build/release/1.2/rtl/tlsrx_top_port_in.sv",
      "build/release/1.2/rtl/tlsrx_top_port_out.sv",
      "tb/tlsrx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=suites",
      "+test=short",
      "+test=stall",
      "+test=cache",
      "+test=protocol",
      "+test=resets",
      "+test=reset_sweep",
      "+test=ring",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_lane2.u_plain_hi.u_ram:u_lane2.u_u_plain_hi.u_ram +sram_fault_addr=200 +sram_fault_bit=13 +sram_fault_value=1 +fault_map_bit=11",
      "+test=cache_cases"
    ]
  },
  "spec": "doc/lane.rst",
  "model": "model/tlsrx_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlsrx_lane_1g/settings.tcl",
    "sdc": [
      "constraints/tlsrx_lane_1g.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
