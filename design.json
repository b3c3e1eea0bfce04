{
  "top": "kalonji_occ",
  "files": [
    "rtl/occ_pkg.sv",
    "rtl/occ_reset_sync.sv",
    "rtl/occ_clock_gate.sv",
    "rtl/occ_sram_256x128.sv",
    "rtl/occ_sram_256x64.sv",
    "rtl/occ_fill_in.sv",
    "rtl/occ_vec_fifo.sv",
    "rtl/occ_sched.sv",
    "rtl/occ_offset.sv",
    "rtl/occ_lane.sv",
    "rtl/occ_hfilter.sv",
    "rtl/occ_vfilter.sv",
    "rtl/occ_sad.sv",
    "rtl/occ_classify.sv",
    "rtl/occ_res_out.sv",
    "rtl/kalonji_occ.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "kalonji_occ_tb",
    "files": ["tb/occ_tb_pkg.sv", "tb/kalonji_occ_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=one_lane",
      "+test=config",
      "+test=barriers +order=packet_first",
      "+test=barriers +order=mark_first",
      "+test=fifo",
      "+test=reset +seed=3",
      "+test=filter",
      "+test=range",
      "+test=classify",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/occ_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "blocks_per_us", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
