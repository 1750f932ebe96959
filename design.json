{
 "top": "tcu_top",
 "files": [
  "rtl/tcu_booth_mul.sv",
  "rtl/tcu_clock_gate.sv",
  "rtl/tcu_collect.sv",
  "rtl/tcu_credit.sv",
  "rtl/tcu_csa_tree.sv",
  "rtl/tcu_cvt20.sv",
  "rtl/tcu_derivative.sv",
  "rtl/tcu_dispatch.sv",
  "rtl/tcu_f20_fms.sv",
  "rtl/tcu_f20_mul.sv",
  "rtl/tcu_fadd.sv",
  "rtl/tcu_fma2.sv",
  "rtl/tcu_fmul.sv",
  "rtl/tcu_gradient.sv",
  "rtl/tcu_input.sv",
  "rtl/tcu_lzc.sv",
  "rtl/tcu_matrix.sv",
  "rtl/tcu_project.sv",
  "rtl/tcu_recip.sv",
  "rtl/tcu_reciprocal.sv",
  "rtl/tcu_record_or.sv",
  "rtl/tcu_reset.sv",
  "rtl/tcu_ring.sv",
  "rtl/tcu_round_pack.sv",
  "rtl/tcu_slots.sv",
  "rtl/tcu_sram.sv",
  "rtl/tcu_sync.sv",
  "rtl/tcu_tile.sv",
  "rtl/tcu_top.sv",
  "rtl/tcu_top_fetch.sv",
  "rtl/tcu_transform.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "ring_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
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
  "top": "tcu_tb",
  "files": [
   "macros/fakeram7_64x256.sv",
   "tb/tcu_texture_model.sv",
   "tb/tcu_ring_master.sv",
   "tb/tcu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=slots",
   "+test=slots +seed=2",
   "+test=credits",
   "+test=matrix",
   "+test=matrix +seed=2",
   "+test=resets",
   "+test=resets +seed=2",
   "+test=framing",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=pairs"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/tcu_model.py",
 "macros": [
  "fakeram7_64x256",
  "tcu_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/tcu_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_beats_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
