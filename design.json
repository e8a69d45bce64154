{
  "top": "qdec",
  "files": [
    "rtl/qdec_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/bp_control.sv",
    "rtl/bp_stage.sv",
    "rtl/bp_syndrome.sv",
    "rtl/candidate_evaluator.sv",
    "rtl/check_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/config_engine.sv",
    "rtl/egress_packer.sv",
    "rtl/flip_sequencer.sv",
    "rtl/link_egress_framer.sv",
    "rtl/link_ingress_framer.sv",
    "rtl/link_unit.sv",
    "rtl/packet_parser.sv",
    "rtl/posterior_bank.sv",
    "rtl/posterior_store.sv",
    "rtl/qdec.sv",
    "rtl/reset_sync.sv",
    "rtl/round_handoff.sv",
    "rtl/score_argmax.sv",
    "rtl/score_max_tree.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_regfile_64x64.sv",
    "rtl/ssf_stage.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "link_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qdec_tb",
    "files": [
      "tb/qdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=ties",
      "+test=other_type",
      "+test=spacing",
      "+test=conflict",
      "+test=errors",
      "+test=backpressure",
      "+test=reset_packets",
      "+test=reset_sweep",
      "+test=reset_random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/qdec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
