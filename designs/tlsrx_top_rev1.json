{
  "top": "tlsrx_top",
  "files": [
    "build/revision/src/rtl/tlsrx_aes_dec.sv",
    "build/revision/src/rtl/tlsrx_aes_inv_mix_column.sv",
    "build/revision/src/rtl/tlsrx_aes_inv_sbox.sv",
    "build/revision/src/rtl/tlsrx_aes_sbox.sv",
    "build/revision/src/rtl/tlsrx_bist_ctrl.sv",
    "build/revision/src/rtl/tlsrx_ctx_cache.sv",
    "build/revision/src/rtl/tlsrx_dispatch.sv",
    "build/revision/src/rtl/tlsrx_dispatch_lane_port.sv",
    "build/revision/src/rtl/tlsrx_hash_constants.sv",
    "build/revision/src/rtl/tlsrx_hash_core.sv",
    "build/revision/src/rtl/tlsrx_hash_schedule.sv",
    "build/revision/src/rtl/tlsrx_id_field.sv",
    "build/revision/src/rtl/tlsrx_lane.sv",
    "build/revision/src/rtl/tlsrx_lane_bulk.sv",
    "build/revision/src/rtl/tlsrx_lane_cipher.sv",
    "build/revision/src/rtl/tlsrx_lane_egress.sv",
    "build/revision/src/rtl/tlsrx_lane_ingress.sv",
    "build/revision/src/rtl/tlsrx_lane_out_stage.sv",
    "build/revision/src/rtl/tlsrx_lane_plain.sv",
    "build/revision/src/rtl/tlsrx_lane_slots.sv",
    "build/revision/src/rtl/tlsrx_lane_verdict.sv",
    "build/revision/src/rtl/tlsrx_march.sv",
    "build/revision/src/rtl/tlsrx_merge.sv",
    "build/revision/src/rtl/tlsrx_reset_sync.sv",
    "build/revision/src/rtl/tlsrx_ring_core.sv",
    "build/revision/src/rtl/tlsrx_ring_node.sv",
    "build/revision/src/rtl/tlsrx_sram_256x256.sv",
    "build/revision/src/rtl/tlsrx_sram_256x64.sv",
    "build/revision/src/rtl/tlsrx_sync2.sv",
    "build/revision/src/rtl/tlsrx_tail.sv",
    "build/revision/src/rtl/tlsrx_tap.sv",
    "build/revision/src/rtl/tlsrx_top.sv",
    "build/revision/src/rtl/tlsrx_top_port_in.sv",
    "build/revision/src/rtl/tlsrx_top_port_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tlsrx_tb",
    "files": [
      "build/revision/src/tb/tlsrx_tb.sv"
    ],
    "inc": [
      "build/revision/src/tb"
    ],
    "data": [],
    "seconds": 40,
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
      "+test=mbist_fault +sram_fault=u_ctx_cache.u_ctx2.u_ram:u_u_ctx_cache.u_ctx2.u_ram +sram_fault_addr=200 +sram_fault_bit=100 +sram_fault_value=1 +fault_map_bit=18",
      "+test=cache_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tlsrx_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "tlsrx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlsrx_top_base/settings.tcl",
    "sdc": [
      "constraints/tlsrx_top_1g.sdc"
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
