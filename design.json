{
 "top": "chest",
 "files": [
  "rtl/chest_capture.sv",
  "rtl/chest_chip_sequence.sv",
  "rtl/chest_clock_gate.sv",
  "rtl/chest_complex_multiply.sv",
  "rtl/chest_core_link.sv",
  "rtl/chest_correlator.sv",
  "rtl/chest_correlator_group.sv",
  "rtl/chest_correlator_lane.sv",
  "rtl/chest_frame_control.sv",
  "rtl/chest_handshake_sink.sv",
  "rtl/chest_handshake_source.sv",
  "rtl/chest_magnitude.sv",
  "rtl/chest_multiply.sv",
  "rtl/chest_pursuit.sv",
  "rtl/chest_pursuit_lane.sv",
  "rtl/chest_rebuild.sv",
  "rtl/chest_rebuild_buffer.sv",
  "rtl/chest_rebuild_lane.sv",
  "rtl/chest_reset_sync.sv",
  "rtl/chest_ring.sv",
  "rtl/chest_ring_registers.sv",
  "rtl/chest_select.sv",
  "rtl/chest_sram_256x128.sv",
  "rtl/chest_sram_256x32.sv",
  "rtl/chest_sram_256x64.sv",
  "rtl/chest_sram_32x46.sv",
  "rtl/chest_sram_64x28.sv",
  "rtl/chest_sync.sv",
  "rtl/chest.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "chest_tb",
  "files": [
   "tb/chest_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=cap",
   "+test=lags",
   "+test=range",
   "+test=limits",
   "+test=settings",
   "+test=capture",
   "+test=backpressure",
   "+test=ring",
   "+test=reset",
   "+test=commit"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/chest_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram_32x46",
  "fakeram7_64x28",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/chest_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
