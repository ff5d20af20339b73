{
  "top": "sre",
  "files": [
    "rtl/sre_sync.sv",
    "rtl/sre_reset.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_sram_256x128.sv",
    "rtl/sre_sram_64x256.sv",
    "rtl/sre_dec_code.sv",
    "rtl/sre_em_prob.sv",
    "rtl/sre_em_threshold.sv",
    "rtl/sre_axil.sv",
    "rtl/sre_regs.sv",
    "rtl/sre_seq.sv",
    "rtl/sre_ingest.sv",
    "rtl/sre_llr_map.sv",
    "rtl/sre_stripe.sv",
    "rtl/sre_xpose_buffer.sv",
    "rtl/sre_front_sweep.sv",
    "rtl/sre_out.sv",
    "rtl/sre_front.sv",
    "rtl/sre_dec_shift.sv",
    "rtl/sre_dec_delay.sv",
    "rtl/sre_dec_lane.sv",
    "rtl/sre_dec_ctrl.sv",
    "rtl/sre_dec.sv",
    "rtl/sre_em_pair.sv",
    "rtl/sre_em_tree.sv",
    "rtl/sre_em_search.sv",
    "rtl/sre_em.sv",
    "rtl/sre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.6667, "target_ns": 0.6667},
    {"port": "s_axil_aclk", "period_ns": 1.3333, "target_ns": 1.3333}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "sre_tb",
    "files": [
      "tb/sre_tb_resets.sv",
      "tb/sre_tb_lite_master.sv",
      "tb/sre_tb_lite_check.sv",
      "tb/sre_tb_read_source.sv",
      "tb/sre_tb_cd_monitor.sv",
      "tb/sre_tb_reset_check.sv",
      "tb/sre_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=one_member:second_only:flip_last:em_boundary +seed=1",
      "+test=cases +cases=neither:em_edges:iter_limit:em_member_b +seed=2",
      "+test=regs +seed=1",
      "+test=errors +seed=1",
      "+test=dropped +seed=1",
      "+test=abort +seed=1",
      "+test=core_reset +seed=1",
      "+test=lite_reset +seed=1",
      "+test=min_resets +seed=1",
      "+test=min_resets +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sre_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/sre_func.sdc", "constraints/sre_shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
