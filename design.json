{
 "top": "mastic_hn",
 "files": [
  "rtl/hn_slice_pkg.sv",
  "rtl/hn_secded_enc.sv",
  "rtl/hn_secded_dec.sv",
  "rtl/hn_clock_gate.sv",
  "rtl/hn_sram_dir.sv",
  "rtl/hn_sram_payload.sv",
  "rtl/hn_slice_arbiter.sv",
  "rtl/hn_intake.sv",
  "rtl/hn_pend.sv",
  "rtl/hn_dir_pipe.sv",
  "rtl/hn_snoop.sv",
  "rtl/hn_grant.sv",
  "rtl/hn_mbist_collar.sv",
  "rtl/hn_slice_regs.sv",
  "rtl/hn_slice.sv",
  "rtl/hn_sync.sv",
  "rtl/hn_reset_sync.sv",
  "rtl/hn_reset_ctrl.sv",
  "rtl/hn_repeater.sv",
  "rtl/hn_mesh_adapter.sv",
  "rtl/hn_steer.sv",
  "rtl/hn_col_arb.sv",
  "rtl/hn_egress_arb.sv",
  "rtl/hn_reg_bridge.sv",
  "rtl/hn_regs.sv",
  "rtl/hn_mbist_ctrl.sv",
  "rtl/mastic_hn.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "reg_clk",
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
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mastic_hn_tb",
  "files": [
   "tb/hn_tb_pkg.sv",
   "tb/hn_ref_model.sv",
   "tb/mastic_hn_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=latency",
   "+test=workload",
   "+test=storm",
   "+test=conflicts",
   "+test=evict",
   "+test=races",
   "+test=ecc",
   "+test=ecc_sweep",
   "+test=core_reset",
   "+test=reg_reset",
   "+test=mbist",
   "+test=credits"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/hn_ref_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_32x46",
  "hn_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/mastic_hn/func.sdc"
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