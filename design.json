{
 "top": "qrb",
 "files": [
  "rtl/qrb_pkg.sv",
  "rtl/qrb_clock_gate.sv",
  "rtl/qrb_sram_2p.sv",
  "rtl/qrb_reset.sv",
  "rtl/qrb_ring.sv",
  "rtl/qrb_skid.sv",
  "rtl/qrb_axi_port.sv",
  "rtl/qrb_enqueue.sv",
  "rtl/qrb_cmd_queue.sv",
  "rtl/qrb_window.sv",
  "rtl/qrb_bucket.sv",
  "rtl/qrb_arbiter.sv",
  "rtl/qrb_tag_table.sv",
  "rtl/qrb_urgency.sv",
  "rtl/qrb_wbuf.sv",
  "rtl/qrb_flit_out.sv",
  "rtl/qrb_cfg.sv",
  "rtl/qrb.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "qrb_tb",
  "files": [
   "tb/qrb_ref.sv",
   "tb/qrb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 4,
  "plusargs": [
   "+test=workload",
   "+test=credits,latency",
   "+test=reset",
   "+test=regs",
   "+test=buckets",
   "+test=weights,urgency,slow_writer,lift_chain,lift_ring,lift_long_chain",
   "+test=tags",
   "+test=errors",
   "+test=wbuf",
   "+test=beat_stream +seed=2 +seeds=8",
   "+test=mixed +seed=1",
   "+test=window_deadlock,reset_write_abort,starvation,sideband_order,reset_fabric,write_order,read_flood"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/qrb_ref.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/qrb_flow.sdc"
  ]
 },
 "goal": {
  "figure": "bench_write_gbps",
  "claimed": 13.6
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
