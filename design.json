{
 "top": "tekoa_lb",
 "files": [
  "rtl/tekoa_pkg.sv",
  "rtl/tekoa_apb_regs.sv",
  "rtl/tekoa_body_store.sv",
  "rtl/tekoa_capture_writer.sv",
  "rtl/tekoa_checkpoint_queue.sv",
  "rtl/tekoa_clock_gate.sv",
  "rtl/tekoa_core_regs.sv",
  "rtl/tekoa_crossbar.sv",
  "rtl/tekoa_input_stage.sv",
  "rtl/tekoa_issue.sv",
  "rtl/tekoa_lane_select.sv",
  "rtl/tekoa_lb.sv",
  "rtl/tekoa_loop_directory.sv",
  "rtl/tekoa_loop_tracker.sv",
  "rtl/tekoa_output_stage.sv",
  "rtl/tekoa_pass_pack.sv",
  "rtl/tekoa_predictor.sv",
  "rtl/tekoa_replay.sv",
  "rtl/tekoa_reset_sync.sv",
  "rtl/tekoa_sequencer.sv",
  "rtl/tekoa_sram_256x34.sv",
  "rtl/tekoa_sram_32x46.sv",
  "rtl/tekoa_sync.sv",
  "rtl/tekoa_trainer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "apb_pclk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tekoa_lb_tb",
  "files": [
   "tb/tekoa_lb_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 4,
  "plusargs": [
   "+test=passthrough +seed=1",
   "+test=capture +seed=2",
   "+test=exit +seed=3",
   "+test=resident +seed=4",
   "+test=squash_replay +seed=5",
   "+test=squash_pass +seed=6",
   "+test=reset_core +seed=7",
   "+test=reset_apb +seed=8",
   "+test=reset_both +seed=9",
   "+test=registers +seed=10",
   "+test=workload +seed=11",
   "+test=blocks +seed=12"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/tekoa_model.py",
 "macros": [
  "fakeram_32x46",
  "fakeram7_256x34"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/tekoa_lb.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_replay_bundles_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
