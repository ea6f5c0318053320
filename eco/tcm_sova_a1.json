{
 "top": "tcm_sova",
 "files": [
  "build/a1/rtl/ihp/tcm_clock_gate.sv",
  "build/a1/rtl/ihp/tcm_mem_2p_1024x32.sv",
  "build/a1/rtl/ihp/tcm_mem_1p_256x48.sv",
  "build/a1/rtl/tcm_sync.sv",
  "build/a1/rtl/tcm_reset_sync.sv",
  "build/a1/rtl/tcm_prefix_add.sv",
  "build/a1/rtl/tcm_metric_cmp.sv",
  "build/a1/rtl/tcm_bmu_pair.sv",
  "build/a1/rtl/tcm_bmu.sv",
  "build/a1/rtl/tcm_acs.sv",
  "build/a1/rtl/tcm_acs_array.sv",
  "build/a1/rtl/tcm_ctrl.sv",
  "build/a1/rtl/tcm_trace.sv",
  "build/a1/rtl/tcm_reorder.sv",
  "build/a1/rtl/tcm_llr_fifo.sv",
  "build/a1/rtl/tcm_status.sv",
  "build/a1/rtl/tcm_regs.sv",
  "build/a1/rtl/tcm_sova.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "axi_clk",
   "period_ns": 20,
   "target_ns": 20
  },
  {
   "port": "llr_clk",
   "period_ns": 8,
   "target_ns": 8
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "llr_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tcm_sova_tb",
  "files": [
   "build/a1/tb/tcm_sova_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_axi",
   "+test=reset_llr",
   "+test=reset_min",
   "+test=backpressure",
   "+test=registers",
   "+test=gaps",
   "+test=ends",
   "+test=cases",
   "+test=restart",
   "+test=restart_enable"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/tcm_sova_model.py",
 "macros": [
  "RM_IHPSG13_2P_1024x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/tcm_sova.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_mbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
