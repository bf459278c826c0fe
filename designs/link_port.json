{
  "top": "link_port",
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
    "rtl/link_clock_gate.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "link_top_tb",
    "files": [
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
      "rtl/link_synchronizer.sv",
      "tb/link_ref_model.sv",
      "tb/link_top_model.sv",
      "tb/link_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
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
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/link_port/config.mk",
    "sdc": [
      "constraints/link_port.func.sdc"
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
