{
 "top": "bre_engine",
 "files": [
  "rtl/bre_pkg.sv",
  "rtl/bre_sync.sv",
  "rtl/bre_reset_sync.sv",
  "rtl/bre_clock_gate.sv",
  "rtl/bre_sram.sv",
  "rtl/bre_float_add.sv",
  "rtl/bre_lane.sv",
  "rtl/bre_request_queue.sv",
  "rtl/bre_access.sv",
  "rtl/bre_issue.sv",
  "rtl/bre_response.sv",
  "rtl/bre_slice.sv",
  "rtl/bre_ingress.sv",
  "rtl/bre_crossbar.sv",
  "rtl/bre_lsu_port.sv",
  "rtl/bre_barriers.sv",
  "rtl/bre_egress.sv",
  "rtl/bre_cdc.sv",
  "rtl/bre_ahb_regs.sv",
  "rtl/bre_engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bre_engine_tb",
  "files": [
   "tb/bre_tb_pkg.sv",
   "tb/bre_engine_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/arith_vectors.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=ordering",
   "+test=hazards",
   "+test=barriers",
   "+test=reset_core",
   "+test=reset_fabric",
   "+test=ahb",
   "+test=unused",
   "+test=arith",
   "+test=model_cases"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/bre_model.py",
 "macros": [
  "fakeram_256x128",
  "bre_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings/bre_engine.tcl",
  "sdc": [
   "constraints/bre_engine.sdc"
  ]
 },
 "goal": {
  "figure": "bench_tile_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}