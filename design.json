{
  "top": "sph_top",
  "files": [
    "rtl/sph_pkg.sv",
    "rtl/sph_fp_mul.sv",
    "rtl/sph_fp_add.sv",
    "rtl/sph_fp_align.sv",
    "rtl/sph_fp_norm.sv",
    "rtl/sph_fp_half.sv",
    "rtl/sph_fp_cmp.sv",
    "rtl/sph_fix_to_fp.sv",
    "rtl/sph_fp_recip_seed.sv",
    "rtl/sph_fp_recip.sv",
    "rtl/sph_fp_rsqrt.sv",
    "rtl/sph_clock_gate.sv",
    "rtl/sph_add_lane.sv",
    "rtl/sph_mul_lane.sv",
    "rtl/sph_stage_hold.sv",
    "rtl/sph_sram_256x128.sv",
    "rtl/sph_sram_64x256.sv",
    "rtl/sph_rec_prep.sv",
    "rtl/sph_pair_front.sv",
    "rtl/sph_kernel.sv",
    "rtl/sph_combiner.sv",
    "rtl/sph_accum.sv",
    "rtl/sph_in_buf.sv",
    "rtl/sph_res_buf.sv",
    "rtl/sph_part_cfg.sv",
    "rtl/sph_jbank.sv",
    "rtl/sph_istore.sv",
    "rtl/sph_fill.sv",
    "rtl/sph_hseq_test.sv",
    "rtl/sph_hseq.sv",
    "rtl/sph_part.sv",
    "rtl/sph_ingress.sv",
    "rtl/sph_parse.sv",
    "rtl/sph_station.sv",
    "rtl/sph_arbiter.sv",
    "rtl/sph_return.sv",
    "rtl/sph_eos.sv",
    "rtl/sph_egress.sv",
    "rtl/sph_spine.sv",
    "rtl/sph_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sph_tb",
    "files": [
      "tb/sph_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=basic",
      "+case=workload",
      "+case=basic +ing_gap_pct=40 +egr_stall_pct=50 +seed=11",
      "+case=barrier +ing_gap_pct=25 +egr_stall_pct=35 +seed=12",
      "+case=reset +egr_block_at=100 +egr_block_len=6000 +egr_stall_pct=30 +seed=6",
      "+case=barrier",
      "+case=barrier_open",
      "+case=repeat_limit",
      "+case=edge",
      "+case=reset +ing_gap_pct=30 +reset_beat=200 +reset_after=4 +reset_len=8 +seed=3",
      "+case=reset +ing_gap_pct=30 +reset_beat=200 +reset_after=1 +reset_len=1 +seed=4",
      "+case=reset +ing_gap_pct=30 +reset_beat=200 +reset_len=3 +reset_split=1 +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sph_model/__init__.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "sph_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sph_top/top.mk",
    "sdc": [
      "constraints/sph_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
