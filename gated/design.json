{
  "top": "kalonji_occ",
  "files": [
    "build/gated/src/rtl/occ_pkg.sv",
    "build/gated/src/rtl/occ_reset_sync.sv",
    "build/gated/src/rtl/occ_clock_gate.sv",
    "build/gated/src/rtl/occ_sram_256x256.sv",
    "build/gated/src/rtl/occ_sram_256x64.sv",
    "build/gated/src/rtl/occ_fill_in.sv",
    "build/gated/src/rtl/occ_vec_fifo.sv",
    "build/gated/src/rtl/occ_sched.sv",
    "build/gated/src/rtl/occ_offset.sv",
    "build/gated/src/rtl/occ_lane.sv",
    "build/gated/src/rtl/occ_hfilter.sv",
    "build/gated/src/rtl/occ_vfilter.sv",
    "build/gated/src/rtl/occ_sad.sv",
    "build/gated/src/rtl/occ_classify.sv",
    "build/gated/src/rtl/occ_res_out.sv",
    "build/gated/src/rtl/kalonji_occ.sv"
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
      "build/m256/src/tb/occ_tb_pkg.sv",
      "build/m256/src/tb/kalonji_occ_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/m256/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/m256/src/tests/cases/",
      "+test=backpressure +seed=1 +cases=build/m256/src/tests/cases/",
      "+test=one_lane +cases=build/m256/src/tests/cases/",
      "+test=config +cases=build/m256/src/tests/cases/",
      "+test=barriers +order=packet_first +cases=build/m256/src/tests/cases/",
      "+test=barriers +order=mark_first +cases=build/m256/src/tests/cases/",
      "+test=fifo +cases=build/m256/src/tests/cases/",
      "+test=reset +seed=3 +cases=build/m256/src/tests/cases/",
      "+test=filter +cases=build/m256/src/tests/cases/",
      "+test=range +cases=build/m256/src/tests/cases/",
      "+test=classify +cases=build/m256/src/tests/cases/",
      "+test=random +seed=2 +cases=build/m256/src/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/m256/src/model/occ_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func_m256.sdc"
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
