{
 "top": "cal_lane",
 "files": [
  "rtl/common/clock_buffer.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sync_bit.sv",
  "rtl/ring/ring_node.sv",
  "rtl/ring/lane_regs.sv",
  "rtl/ring/lane_ring.sv",
  "rtl/lane/lane_pkg.sv",
  "rtl/lane/lane_correct.sv",
  "rtl/lane/lane_diff.sv",
  "rtl/lane/lane_epoch.sv",
  "rtl/lane/lane_jitter.sv",
  "rtl/lane/lane_lms.sv",
  "rtl/lane/lane_product.sv",
  "rtl/lane/lane_square.sv",
  "rtl/lane/lane_sum.sv",
  "rtl/lane/cal_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_smp",
   "period_ns": 0.83333,
   "target_ns": 0.83333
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
   "rtl/ring/top_regs.sv",
   "rtl/ring/ring_top.sv",
   "rtl/top/capture.sv",
   "rtl/top/estimate_log.sv",
   "rtl/top/hist_buffer.sv",
   "rtl/top/in_stage.sv",
   "rtl/top/jitter_divider.sv",
   "rtl/top/lane_stage.sv",
   "rtl/top/sequencer.sv",
   "rtl/top/top_clocks.sv",
   "rtl/top/trim_regs.sv",
   "rtl/top/cal_top.sv",
   "tb/cal_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload",
   "+test=loop",
   "+test=resets +op=write +then=bypass_resets",
   "+test=resets +op=snapshot +ring_ns=10.1",
   "+test=ring +then=bypass_config",
   "+test=jitter +case=band",
   "+test=pause",
   "+test=capture +then=bypass_traffic +watchdog_us=400",
   "+test=trim +ring_spread_ns=0.1 +seed=3",
   "+test=jitter +then=bypass_case +cases=tests/cases",
   "+test=jitter +case=blips",
   "+test=converge +then=bypass_freeze"
  ]
 },
 "spec": "doc/datapath.rst",
 "model": "model/lane_model.py",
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
