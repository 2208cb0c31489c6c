{
 "top": "hxu_port",
 "files": [
  "rtl/hxu_pkg.sv",
  "rtl/hxu_clock_gate.sv",
  "rtl/hxu_clock_mux.sv",
  "rtl/hxu_sync.sv",
  "rtl/hxu_reset_sync.sv",
  "rtl/hxu_core_check.sv",
  "rtl/hxu_ingress_fifo.sv",
  "rtl/hxu_egress_fifo.sv",
  "rtl/hxu_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_fab",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_core",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "clk_scan",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_fab_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_core_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hxu_tb",
  "files": [
   "rtl/hxu_sram_256x128.sv",
   "rtl/hxu_link_capture.sv",
   "rtl/hxu_link_in.sv",
   "rtl/hxu_link_skid.sv",
   "rtl/hxu_config.sv",
   "rtl/hxu_bank.sv",
   "rtl/hxu_tracker.sv",
   "rtl/hxu_top.sv",
   "tb/hxu_tb_pkg.sv",
   "tb/hxu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 60,
  "instance": "dut.u_port0",
  "plusargs": [
   "+test=workload",
   "+test=fab_reset",
   "+test=core_reset",
   "+test=link",
   "+test=config",
   "+test=border",
   "+test=tag_errors",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2",
   "+test=gates",
   "+test=protocol",
   "+test=reset_timing"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/hxu_reference.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "sdc/hxu_port.func.sdc"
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