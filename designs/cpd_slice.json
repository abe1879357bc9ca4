{
  "top": "cpd_slice",
  "files": [
    "rtl/common/cpd_clock_gate.v",
    "rtl/common/cpd_reset_sync.v",
    "rtl/common/cpd_ring_node.v",
    "rtl/common/cpd_sched_ram.v",
    "rtl/common/cpd_sync.v",
    "rtl/common/cpd_wt_ram.v",
    "rtl/slice/cpd_bfp_unpack.v",
    "rtl/slice/cpd_desc_buffer.v",
    "rtl/slice/cpd_desc_entry.v",
    "rtl/slice/cpd_mask_expand.v",
    "rtl/slice/cpd_read_port.v",
    "rtl/slice/cpd_sched_writer.v",
    "rtl/slice/cpd_slice.v",
    "rtl/slice/cpd_slice_regs.v",
    "rtl/slice/cpd_slot_state.v",
    "rtl/slice/cpd_weight_store.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    }
  ],
  "bench": {
    "top": "cpd_tb",
    "files": [
      "rtl/top/cpd_dist.v",
      "rtl/top/cpd_ingress.v",
      "rtl/top/cpd_parser.v",
      "rtl/top/cpd_parser_decode.v",
      "rtl/top/cpd_parser_word.v",
      "rtl/top/cpd_passthru.v",
      "rtl/top/cpd_top.v",
      "rtl/top/cpd_top_regs.v",
      "rtl/top/cpd_window.v",
      "tb/cpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=parser",
      "+test=window",
      "+test=entries",
      "+test=slots",
      "+test=boundary",
      "+test=conflict",
      "+test=ring",
      "+test=jobs",
      "+test=extensions"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cpd_ref/model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/cpd_slice.mk",
    "sdc": [
      "constraints/cpd_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_load_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}