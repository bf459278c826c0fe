{
  "top": "link_top",
  "files": [
    "rtl/link_pkg.sv",
    "rtl/link_port.sv",
    "rtl/link_lane_rx.sv",
    "rtl/link_deskew.sv",
    "rtl/link_rx_framer.sv",
    "rtl/link_rx_check.sv",
    "rtl/link_rx_buffer.sv",
    "rtl/link_tx_queue.sv",
    "rtl/link_ledger.sv",
    "rtl/link_tx_framer.sv",
    "rtl/link_replay.sv",
    "rtl/link_control.sv",
    "rtl/link_lane_tx.sv",
    "rtl/link_status.sv",
    "rtl/link_sram_2p.sv",
    "rtl/link_sram_1p.sv",
    "rtl/link_clock_gate.sv",
    "rtl/link_top.sv",
    "rtl/link_merge.sv",
    "rtl/link_pair_merge.sv",
    "rtl/link_output_stage.sv",
    "rtl/link_input_stage.sv",
    "rtl/link_dispatch.sv",
    "rtl/link_port_stage.sv",
    "rtl/link_route_table.sv",
    "rtl/link_credit_pool.sv",
    "rtl/link_axi_regs.sv",
    "rtl/link_metal_bit.sv",
    "rtl/link_clock_divider.sv",
    "rtl/link_clock_mux.sv",
    "rtl/link_reset_sync.sv",
    "rtl/link_synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "link_top_tb",
    "files": [
      "tb/link_ref_model.sv",
      "tb/link_top_model.sv",
      "tb/link_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nack_latency",
      "+test=stores",
      "+test=responses",
      "+test=lane_errors",
      "+test=restart",
      "+test=dead_link",
      "+test=skew",
      "+test=core_reset",
      "+test=axi_reset +fabric_latency",
      "+test=routes",
      "+test=random_order +starts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/link_ref_model.sv",
  "macros": [
    "link_port",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/link_top/config.mk",
    "sdc": [
      "constraints/link_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Su, Dill and Skakkebaek, Formally Verifying Data and Control with Weak Reachability Invariants"
    ]
  }
}
