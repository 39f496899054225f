{
  "top": "bpe",
  "files": [
    "rtl/bpe_clock_gate.sv",
    "rtl/bpe_sram_2p_128x64.sv",
    "rtl/models/fakeregfile_128x64.sv",
    "rtl/bpe_hint_intake.sv",
    "rtl/bpe_hint_cam.sv",
    "rtl/bpe_dup_filter.sv",
    "rtl/bpe_hint_queue.sv",
    "rtl/bpe_cfg.sv",
    "rtl/bpe_popcount16.sv",
    "rtl/bpe_record_unpack.sv",
    "rtl/bpe_predecode_slot.sv",
    "rtl/bpe_predecode.sv",
    "rtl/bpe_compact.sv",
    "rtl/bpe_staging.sv",
    "rtl/bpe_fetch_track.sv",
    "rtl/bpe_insert_arb.sv",
    "rtl/bpe_ctrl.sv",
    "rtl/bpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bpe_tb",
    "files": [
      "model/bpe_model.sv",
      "tb/bpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=filter_hazards",
      "+test=l2_stress",
      "+test=l2_reorder",
      "+test=btb_stress",
      "+test=sparse_lines",
      "+test=dense_lines",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=axi_regs_filter_off",
      "+test=random +seed=7",
      "+test=random +seed=23"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bpe_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/bpe_flow.sdc"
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
