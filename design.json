{
 "top": "dde",
 "files": [
  "rtl/dde_sync.v",
  "rtl/dde_reset_sync.v",
  "rtl/dde_clock_gate.v",
  "rtl/dde_sram.v",
  "rtl/dde_linebuf.v",
  "rtl/dde_coef.v",
  "rtl/dde_lane.v",
  "rtl/dde_track.v",
  "rtl/dde_ref_path.v",
  "rtl/dde_input.v",
  "rtl/dde_arbiter.v",
  "rtl/dde_regs.v",
  "rtl/dde_cdc.v",
  "rtl/dde.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_pix",
   "period_ns": 6.43,
   "target_ns": 6.43
  },
  {
   "port": "clk_reg",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_pix_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dde_tb",
  "files": [
   "model/dde_model.sv",
   "tb/dde_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=drift +seed=1",
   "+test=drift +seed=2",
   "+test=regs +then=drift_read",
   "+test=apply",
   "+test=resets",
   "+test=cdc_apply +reset_length=random",
   "+test=cdc_drift",
   "+test=errors",
   "+test=edges",
   "+test=clamps",
   "+test=reset_cuts +verilator+rand+reset+2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/dde_model.sv",
 "macros": [
  "RM_IHPSG13_1P_256x48_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/dde_func.sdc",
   "constraints/dde_scan.sdc"
  ]
 },
 "goal": {
  "figure": "bench_latency_cycles",
  "claimed": 14
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}