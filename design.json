{
 "top": "balaton_evr",
 "files": [
  "rtl/balaton_evr.sv",
  "rtl/evr_clock_ctrl.sv",
  "rtl/evr_clock_gate.sv",
  "rtl/evr_elastic_buffer.sv",
  "rtl/evr_event_orderer.sv",
  "rtl/evr_interlock_gate.sv",
  "rtl/evr_lane_queue.sv",
  "rtl/evr_queue_slice.sv",
  "rtl/evr_register_file.sv",
  "rtl/evr_reset_sync.sv",
  "rtl/evr_ring_clock_mux.sv",
  "rtl/evr_ring_node.sv",
  "rtl/evr_sort_network.sv",
  "rtl/evr_sram.sv",
  "rtl/evr_stream_decoder.sv",
  "rtl/evr_sync.sv",
  "rtl/evr_timebase.sv",
  "rtl/evr_trigger_channel.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_evt",
   "period_ns": 9.09,
   "target_ns": 9.09
  },
  {
   "port": "clk_rx",
   "period_ns": 9.09,
   "target_ns": 9.09
  },
  {
   "port": "clk_ring",
   "period_ns": 40.0,
   "target_ns": 40.0
  },
  {
   "port": "scan_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "evt_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "balaton_evr_tb",
  "files": [
   "model/evr_model_pkg.sv",
   "tb/evr_scoreboard.sv",
   "tb/evr_stream_driver.sv",
   "tb/evr_ring_master.sv",
   "tb/evr_pin_monitor.sv",
   "tb/balaton_evr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=resets",
   "+test=reset_min +seed=3",
   "+test=reset_min +seed=8",
   "+test=stream",
   "+test=ring",
   "+test=overlap",
   "+test=carry",
   "+test=permit",
   "+test=relock",
   "+test=order",
   "+test=cut_burst"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/evr_model_pkg.sv",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
