{
  "top": "xgtc_rx",
  "files": [
    "rtl/xgtc_pkg.sv",
    "rtl/reasm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/rx_input.sv",
    "rtl/xgem_hdr_dec.sv",
    "rtl/burst_hdr_check.sv",
    "rtl/bwm_queue.sv",
    "rtl/burst_tracker.sv",
    "rtl/boundary_tracker.sv",
    "rtl/dbru_report.sv",
    "rtl/ploam_capture.sv",
    "rtl/reasm_lookup.sv",
    "rtl/reasm_merge.sv",
    "rtl/pb_out.sv",
    "rtl/reg_ring.sv",
    "rtl/xgtc_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xgtc_rx_tb",
    "files": [
      "tb/xgtc_codes_pkg.sv",
      "tb/xgtc_model_pkg.sv",
      "tb/xgtc_traffic_pkg.sv",
      "tb/xgtc_rx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reset_core+credit+ring_traffic+reset_ring+hec+bip_dbru+descriptors+ploam",
      "+test=same_context+random+all_contexts+drop_table+drop_merge+drop_table_refill+drop_table_head_bits+sweep_meets_frame+port_base_traffic +seed=1",
      "+test=review_missed_burst+review_lost_fragment+review_descriptor_room+review_ploam_all_ports+review_ring_handle+review_silent_onu+review_two_silent_onus+review_lost_middle+review_orphan_head+review_discovery_responses+review_split_words",
      "+test=review_bank_parity+review_bank_bound+random+review_write_buffer +seed=2",
      "+test=dropped_descriptor_lanes +seed=1",
      "+test=last_allocation_retired +seed=1",
      "+test=ring_credit_stall+ring_change_wait+ring_change_third+ring_change_many+ring_change_chain",
      "+test=ring_access_latency+review_late_disable+ring_change_busy",
      "+test=review_dropped_last"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/xgtc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/xgtc_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
