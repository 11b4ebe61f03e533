{
 "top": "lrx_lane",
 "files": [
  "rtl/lrx_sync.sv",
  "rtl/lrx_reset_sync.sv",
  "rtl/lrx_clock_mux.sv",
  "rtl/lrx_clock_gate.sv",
  "rtl/lrx_async_fifo.sv",
  "rtl/lrx_lane_capture.sv",
  "rtl/lrx_comma_align.sv",
  "rtl/lrx_decode_8b10b.sv",
  "rtl/lrx_idle_drop.sv",
  "rtl/lrx_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.5,
   "target_ns": 7.5
  },
  {
   "port": "lane_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_req_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "lrx_chip_tb",
  "files": [
   "rtl/lrx_clock_gate.sv",
   "rtl/lrx_clock_forward.sv",
   "rtl/lrx_sram_bank.sv",
   "rtl/lrx_deskew_fifo.sv",
   "rtl/lrx_deskew_align.sv",
   "rtl/lrx_deskew_train.sv",
   "rtl/lrx_deskew_column.sv",
   "rtl/lrx_deskew.sv",
   "rtl/lrx_crc5.sv",
   "rtl/lrx_crc16.sv",
   "rtl/lrx_framer.sv",
   "rtl/lrx_accept.sv",
   "rtl/lrx_buffer.sv",
   "rtl/lrx_playout.sv",
   "rtl/lrx_latency_monitor.sv",
   "rtl/lrx_dac_out.sv",
   "rtl/lrx_packet_path.sv",
   "rtl/lrx_event_counter.sv",
   "rtl/lrx_status_crossing.sv",
   "rtl/lrx_clocks.sv",
   "rtl/lrx_spi_slave.sv",
   "rtl/lrx_registers.sv",
   "rtl/lrx_control.sv",
   "rtl/lrx_encode_8b10b.sv",
   "rtl/lrx_return_tx.sv",
   "rtl/lrx_return_lane.sv",
   "rtl/lrx_pad_ring.sv",
   "rtl/lrx_chip.sv",
   "tb/lrx_tb_pkg.sv",
   "tb/lrx_tb_spi.sv",
   "tb/lrx_tb_dac.sv",
   "tb/lrx_tb_dsp.sv",
   "tb/lrx_chip_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload",
   "+test=errors",
   "+test=retry",
   "+test=stomp",
   "+test=lost_answers",
   "+test=short_packets",
   "+test=lane_failure",
   "+test=skew",
   "+test=resets",
   "+test=resets_together +seed=1",
   "+test=spi",
   "+test=lane_failure +seed=1"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/lrx_model.py",
 "macros": [],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/lrx_lane/config.mk",
  "sdc": [
   "constraints/lrx_lane_func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
