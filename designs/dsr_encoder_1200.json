{
  "top": "dsr_encoder",
  "files": [
    "rtl/common/dsr_clock_gate.v",
    "rtl/common/dsr_sram_64x256.v",
    "rtl/encoder/dsr_encoder.v",
    "rtl/encoder/enc_bg_rom.v",
    "rtl/encoder/enc_crc.v",
    "rtl/encoder/enc_ldpc.v",
    "rtl/encoder/enc_output.v",
    "rtl/encoder/enc_rotate.v",
    "rtl/encoder/enc_segment.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dsr_encoder_tb",
    "files": [
      "tb/dsr_encoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/encoder_cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=crc_edges",
      "+test=ptrs_dmrs",
      "+test=lbrm",
      "+test=small_alloc",
      "+test=misc",
      "+test=edges",
      "+test=gaps +seed=2",
      "+test=reset",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/slot.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dsr_encoder_1200.sdc"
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
