{
 "top": "tpg_partition",
 "files": [
  "rtl/tpg_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/synchronizer.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_2p_512x32.sv",
  "rtl/hit_input.sv",
  "rtl/hit_store.sv",
  "rtl/triplet_search.sv",
  "rtl/solver_lane.sv",
  "rtl/beta_fitter.sv",
  "rtl/ghost_arbiter.sv",
  "rtl/tpg_partition.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.316,
   "target_ns": 8.316
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "rugao_tpg_tb",
  "files": [
   "rtl/synchronizer_noreset.sv",
   "rtl/sram_1p_256x48.sv",
   "rtl/hit_port.sv",
   "rtl/crossing_counter.sv",
   "rtl/ahb_slave.sv",
   "rtl/register_file.sv",
   "rtl/sl_correlator.sv",
   "rtl/late_hold.sv",
   "rtl/segment_sorter.sv",
   "rtl/rugao_tpg.sv",
   "tb/rugao_tpg_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload",
   "+test=seam",
   "+test=pairs",
   "+test=acceptance",
   "+test=orbit",
   "+test=late",
   "+test=replace",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=both_resets",
   "+test=bc0_step",
   "+test=fit"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tpg_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/tpg_partition.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_hits_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}