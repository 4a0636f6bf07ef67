{
 "top": "bre_engine",
 "files": [
  "build/eco/rtl/bre_pkg.sv",
  "build/eco/rtl/bre_sync.sv",
  "build/eco/rtl/bre_reset_sync.sv",
  "build/eco/rtl/bre_clock_gate.sv",
  "build/eco/rtl/bre_sram.sv",
  "build/eco/rtl/bre_float_add.sv",
  "build/eco/rtl/bre_lane.sv",
  "build/eco/rtl/bre_request_queue.sv",
  "build/eco/rtl/bre_access.sv",
  "build/eco/rtl/bre_issue.sv",
  "build/eco/rtl/bre_response.sv",
  "build/eco/rtl/bre_slice.sv",
  "build/eco/rtl/bre_ingress.sv",
  "build/eco/rtl/bre_crossbar.sv",
  "build/eco/rtl/bre_lsu_port.sv",
  "build/eco/rtl/bre_barriers.sv",
  "build/eco/rtl/bre_egress.sv",
  "build/eco/rtl/bre_cdc.sv",
  "build/eco/rtl/bre_ahb_regs.sv",
  "build/eco/rtl/bre_engine.sv"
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
   "build/eco/tb/bre_tb_pkg.sv",
   "build/eco/tb/bre_engine_tb.sv"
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
