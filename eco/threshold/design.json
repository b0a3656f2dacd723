{
 "top": "chest",
 "files": [
  "build/eco1/rtl/chest_capture.sv",
  "build/eco1/rtl/chest_chip_sequence.sv",
  "build/eco1/rtl/chest_clock_gate.sv",
  "build/eco1/rtl/chest_complex_multiply.sv",
  "build/eco1/rtl/chest_core_link.sv",
  "build/eco1/rtl/chest_correlator.sv",
  "build/eco1/rtl/chest_correlator_group.sv",
  "build/eco1/rtl/chest_correlator_lane.sv",
  "build/eco1/rtl/chest_frame_control.sv",
  "build/eco1/rtl/chest_handshake_sink.sv",
  "build/eco1/rtl/chest_handshake_source.sv",
  "build/eco1/rtl/chest_magnitude.sv",
  "build/eco1/rtl/chest_multiply.sv",
  "build/eco1/rtl/chest_pursuit.sv",
  "build/eco1/rtl/chest_pursuit_lane.sv",
  "build/eco1/rtl/chest_rebuild.sv",
  "build/eco1/rtl/chest_rebuild_buffer.sv",
  "build/eco1/rtl/chest_rebuild_lane.sv",
  "build/eco1/rtl/chest_reset_sync.sv",
  "build/eco1/rtl/chest_ring.sv",
  "build/eco1/rtl/chest_ring_registers.sv",
  "build/eco1/rtl/chest_select.sv",
  "build/eco1/rtl/chest_sram_256x128.sv",
  "build/eco1/rtl/chest_sram_256x32.sv",
  "build/eco1/rtl/chest_sram_256x64.sv",
  "build/eco1/rtl/chest_sram_32x46.sv",
  "build/eco1/rtl/chest_sram_64x28.sv",
  "build/eco1/rtl/chest_sync.sv",
  "build/eco1/rtl/chest.sv"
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
   "build/eco1/tb/chest_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco1/tests/cases"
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
   "+test=commit",
   "+test=threshold"
  ],
  "defines": {
   "CHEST_CASES": "\"build/eco1/tests/cases/\""
  }
 },
 "spec": "doc/interface.rst",
 "model": "build/eco1/model/chest_model.py",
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
