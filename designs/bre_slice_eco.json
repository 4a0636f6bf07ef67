{
 "top": "bre_slice",
 "files": [
  "build/eco/rtl/bre_pkg.sv",
  "build/eco/rtl/bre_clock_gate.sv",
  "build/eco/rtl/bre_sram.sv",
  "build/eco/rtl/bre_float_add.sv",
  "build/eco/rtl/bre_lane.sv",
  "build/eco/rtl/bre_request_queue.sv",
  "build/eco/rtl/bre_access.sv",
  "build/eco/rtl/bre_issue.sv",
  "build/eco/rtl/bre_response.sv",
  "build/eco/rtl/bre_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "bre_engine_tb",
  "files": [
   "build/eco/rtl/bre_sync.sv",
   "build/eco/rtl/bre_reset_sync.sv",
   "build/eco/rtl/bre_ingress.sv",
   "build/eco/rtl/bre_crossbar.sv",
   "build/eco/rtl/bre_lsu_port.sv",
   "build/eco/rtl/bre_barriers.sv",
   "build/eco/rtl/bre_egress.sv",
   "build/eco/rtl/bre_cdc.sv",
   "build/eco/rtl/bre_ahb_regs.sv",
   "build/eco/rtl/bre_engine.sv",
   "build/eco/tb/bre_tb_pkg.sv",
   "build/eco/tb/bre_engine_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/arith_vectors.hex"
  ],
  "seconds": 40,
  "instance": "dut.u_slice0",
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
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings/bre_slice.tcl",
  "sdc": [
   "constraints/bre_slice.sdc"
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
