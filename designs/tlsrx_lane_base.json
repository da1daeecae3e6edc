{
  "top": "tlsrx_lane",
  "files": [
    "rtl/tlsrx_aes_dec.sv",
    "rtl/tlsrx_aes_inv_mix_column.sv",
    "rtl/tlsrx_aes_inv_sbox.sv",
    "rtl/tlsrx_aes_sbox.sv",
    "rtl/tlsrx_hash_constants.sv",
    "rtl/tlsrx_hash_core.sv",
    "rtl/tlsrx_hash_schedule.sv",
    "rtl/tlsrx_lane.sv",
    "rtl/tlsrx_lane_bulk.sv",
    "rtl/tlsrx_lane_cipher.sv",
    "rtl/tlsrx_lane_egress.sv",
    "rtl/tlsrx_lane_ingress.sv",
    "rtl/tlsrx_lane_out_stage.sv",
    "rtl/tlsrx_lane_plain.sv",
    "rtl/tlsrx_lane_slots.sv",
    "rtl/tlsrx_lane_verdict.sv",
    "rtl/tlsrx_march.sv",
    "rtl/tlsrx_sram_256x64.sv",
    "rtl/tlsrx_tail.sv"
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
      "rtl/tlsrx_bist_ctrl.sv",
      "rtl/tlsrx_ctx_cache.sv",
      "rtl/tlsrx_dispatch.sv",
      "rtl/tlsrx_dispatch_lane_port.sv",
      "rtl/tlsrx_id_field.sv",
      "rtl/tlsrx_merge.sv",
      "rtl/tlsrx_reset_sync.sv",
      "rtl/tlsrx_ring_core.sv",
      "rtl/tlsrx_ring_node.sv",
      "rtl/tlsrx_sram_256x256.sv",
      "rtl/tlsrx_sync2.sv",
      "rtl/tlsrx_tap.sv",
      "rtl/tlsrx_top.sv",
      "rtl/tlsrx_top_port_in.sv",
      "rtl/tlsrx_top_port_out.sv",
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
    "config": "flow/tlsrx_lane_base/settings.tcl",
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
