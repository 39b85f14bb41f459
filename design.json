{
  "top": "dsr_top",
  "files": [
    "rtl/common/dsr_clock_gate.v",
    "rtl/common/dsr_reset_sync.v",
    "rtl/common/dsr_sram_256x128.v",
    "rtl/common/dsr_sram_256x64.v",
    "rtl/common/dsr_sram_64x256.v",
    "rtl/common/dsr_sync_bit.v",
    "rtl/encoder/dsr_encoder.v",
    "rtl/encoder/enc_bg_rom.v",
    "rtl/encoder/enc_crc.v",
    "rtl/encoder/enc_ldpc.v",
    "rtl/encoder/enc_output.v",
    "rtl/encoder/enc_rotate.v",
    "rtl/encoder/enc_segment.v",
    "rtl/lane/dsr_lane.v",
    "rtl/lane/lane_cbuf.v",
    "rtl/lane/lane_map.v",
    "rtl/lane/lane_order.v",
    "rtl/lane/lane_precode.v",
    "rtl/lane/lane_readout.v",
    "rtl/lane/lane_records.v",
    "rtl/lane/lane_scramble.v",
    "rtl/lane/lane_select.v",
    "rtl/lane/lane_window.v",
    "rtl/top/dsr_axis_ingress.v",
    "rtl/top/dsr_desc_queue.v",
    "rtl/top/dsr_divider.v",
    "rtl/top/dsr_echo_timing.v",
    "rtl/top/dsr_lane_bus.v",
    "rtl/top/dsr_ref_out.v",
    "rtl/top/dsr_ring_node.v",
    "rtl/top/dsr_sat_counter.v",
    "rtl/top/dsr_status.v",
    "rtl/top/dsr_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "dsr_top_tb",
    "files": [
      "build/bench/dsr_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases",
      "tests/repair_cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=crc_edges",
      "+test=ptrs_dmrs",
      "+test=lbrm",
      "+test=small_alloc",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=resets_min",
      "+test=late_symbol",
      "+test=backpressure",
      "+test=misc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/slot.py",
  "macros": [
    "dsr_encoder",
    "dsr_lane",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dsr_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
