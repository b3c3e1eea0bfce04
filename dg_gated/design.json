{
  "top": "kalonji_occ",
  "files": [
    "build/dg_gated/src/rtl/occ_pkg.sv",
    "build/dg_gated/src/rtl/occ_reset_sync.sv",
    "build/dg_gated/src/rtl/occ_clock_gate.sv",
    "build/dg_gated/src/rtl/occ_sram_256x128.sv",
    "build/dg_gated/src/rtl/occ_sram_256x64.sv",
    "build/dg_gated/src/rtl/occ_fill_in.sv",
    "build/dg_gated/src/rtl/occ_vec_fifo.sv",
    "build/dg_gated/src/rtl/occ_sched.sv",
    "build/dg_gated/src/rtl/occ_offset.sv",
    "build/dg_gated/src/rtl/occ_lane.sv",
    "build/dg_gated/src/rtl/occ_hfilter.sv",
    "build/dg_gated/src/rtl/occ_vfilter.sv",
    "build/dg_gated/src/rtl/occ_sad.sv",
    "build/dg_gated/src/rtl/occ_classify.sv",
    "build/dg_gated/src/rtl/occ_res_out.sv",
    "build/dg_gated/src/rtl/kalonji_occ.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kalonji_occ_tb",
    "files": [
      "build/dg/src/tb/occ_tb_pkg.sv",
      "build/dg/src/tb/kalonji_occ_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/dg/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/dg/src/tests/cases/",
      "+test=backpressure +seed=1 +cases=build/dg/src/tests/cases/",
      "+test=one_lane +cases=build/dg/src/tests/cases/",
      "+test=config +cases=build/dg/src/tests/cases/",
      "+test=barriers +order=packet_first +cases=build/dg/src/tests/cases/",
      "+test=barriers +order=mark_first +cases=build/dg/src/tests/cases/",
      "+test=fifo +cases=build/dg/src/tests/cases/",
      "+test=reset +seed=3 +cases=build/dg/src/tests/cases/",
      "+test=filter +cases=build/dg/src/tests/cases/",
      "+test=range +cases=build/dg/src/tests/cases/",
      "+test=classify +cases=build/dg/src/tests/cases/",
      "+test=random +seed=2 +cases=build/dg/src/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/dg/src/model/occ_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "blocks_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
