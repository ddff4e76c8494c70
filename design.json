{
 "top": "yildun",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/cordic.sv",
  "rtl/corr_lane.sv",
  "rtl/correlator.sv",
  "rtl/doppler.sv",
  "rtl/estimate_store.sv",
  "rtl/framer.sv",
  "rtl/interpolator.sv",
  "rtl/lane_group.sv",
  "rtl/multiplier.sv",
  "rtl/pad_in.sv",
  "rtl/pad_out.sv",
  "rtl/pulse_sync.sv",
  "rtl/regfile.sv",
  "rtl/reset_sync.sv",
  "rtl/revision.sv",
  "rtl/rx_fifo.sv",
  "rtl/rx_port.sv",
  "rtl/sample_buffer.sv",
  "rtl/spi_slave.sv",
  "rtl/sram_1p_256x64.sv",
  "rtl/sram_1p_512x32.sv",
  "rtl/sram_1p_512x64.sv",
  "rtl/sram_2p_512x32.sv",
  "rtl/sync_2ff.sv",
  "rtl/tx_port.sv",
  "rtl/yildun.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.447,
   "target_ns": 8.447
  },
  {
   "port": "rx_clk",
   "period_ns": 46.46,
   "target_ns": 46.46
  },
  {
   "port": "tx_clk",
   "period_ns": 46.46,
   "target_ns": 46.46
  },
  {
   "port": "spi_sck",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "yildun_tb",
  "files": [
   "model/yildun_model.sv",
   "tb/yildun_channel.sv",
   "tb/yildun_scoreboard.sv",
   "tb/yildun_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=brackets",
   "+test=doppler",
   "+test=schedule +all_levels",
   "+test=rx_reset",
   "+test=core_reset",
   "+test=tx_reset",
    "+test=late",
    "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
    "+test=overflow",
    "+test=reuse",
    "+test=error_count +verilator+rand+reset+2 +verilator+seed+11"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/yildun_model.sv",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/yildun_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_max_estimate_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}