{
 "top": "cal_lane",
 "files": [
  "build/eco/src/rtl/common/clock_buffer.sv",
  "build/eco/src/rtl/common/clock_gate.sv",
  "build/eco/src/rtl/common/reset_sync.sv",
  "build/eco/src/rtl/common/sync_bit.sv",
  "build/eco/src/rtl/ring/ring_node.sv",
  "build/eco/src/rtl/ring/lane_regs.sv",
  "build/eco/src/rtl/ring/lane_ring.sv",
  "build/eco/src/rtl/lane/lane_pkg.sv",
  "build/eco/src/rtl/lane/lane_correct.sv",
  "build/eco/src/rtl/lane/lane_diff.sv",
  "build/eco/src/rtl/lane/lane_epoch.sv",
  "build/eco/src/rtl/lane/lane_jitter.sv",
  "build/eco/src/rtl/lane/lane_lms.sv",
  "build/eco/src/rtl/lane/lane_product.sv",
  "build/eco/src/rtl/lane/lane_square.sv",
  "build/eco/src/rtl/lane/lane_sum.sv",
  "build/eco/src/rtl/lane/cal_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_smp",
   "period_ns": 0.94118,
   "target_ns": 0.94118
  },
  {
   "port": "clk_ring",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_smp",
  "active": "high",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rst_ring",
   "active": "high",
   "sync": true
  }
 ],
 "bench": {
  "top": "cal_top_tb",
  "files": [
   "build/eco/src/rtl/ring/top_regs.sv",
   "build/eco/src/rtl/ring/ring_top.sv",
   "build/eco/src/rtl/top/capture.sv",
   "build/eco/src/rtl/top/estimate_log.sv",
   "build/eco/src/rtl/top/hist_buffer.sv",
   "build/eco/src/rtl/top/in_stage.sv",
   "build/eco/src/rtl/top/jitter_divider.sv",
   "build/eco/src/rtl/top/lane_stage.sv",
   "build/eco/src/rtl/top/sequencer.sv",
   "build/eco/src/rtl/top/top_clocks.sv",
   "build/eco/src/rtl/top/trim_regs.sv",
   "build/eco/src/rtl/top/cal_top.sv",
   "build/eco/src/tb/cal_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/src/tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload",
   "+test=loop",
   "+test=resets +op=write +then=bypass_resets",
   "+test=resets +op=snapshot +ring_ns=10.1",
   "+test=ring +then=bypass_config",
   "+test=ring +ring_ns=9.9 +ring_spread_ns=0.1 +seed=2 +then=bypass_config",
   "+test=pause",
   "+test=capture +then=bypass_traffic +watchdog_us=400",
   "+test=trim +ring_spread_ns=0.1 +seed=3",
   "+test=jitter +then=bypass_case +cases=build/eco/src/tests/cases",
   "+test=jitter +case=blips",
   "+test=converge +then=bypass_freeze"
  ]
 },
 "spec": "doc/datapath.rst",
 "model": "build/eco/src/model/lane_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cal_lane_func.sdc"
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