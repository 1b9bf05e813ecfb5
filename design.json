{
  "top": "crx_chip",
  "files": [
    "rtl/crx_pkg.sv",
    "rtl/crx_coef_rom.sv",
    "rtl/crx_rst_mux.sv",
    "rtl/crx_rst_sync.sv",
    "rtl/crx_clk_gate.sv",
    "rtl/crx_win_ram.sv",
    "rtl/crx_pfb.sv",
    "rtl/crx_fft16.sv",
    "rtl/crx_chan.sv",
    "rtl/crx_state_ram.sv",
    "rtl/crx_detect.sv",
    "rtl/crx_ring_ram.sv",
    "rtl/crx_ring.sv",
    "rtl/crx_arbiter.sv",
    "rtl/crx_replay.sv",
    "rtl/crx_framer.sv",
    "rtl/crx_playback.sv",
    "rtl/crx_regs.sv",
    "rtl/crx_capture_ctl.sv",
    "rtl/crx_sync.sv",
    "rtl/crx_clk_inv.sv",
    "rtl/crx_clk_mux.sv",
    "rtl/crx_async_fifo.sv",
    "rtl/crx_pad_in.sv",
    "rtl/crx_pad_out.sv",
    "rtl/crx_pad_supply.sv",
    "rtl/crx_lane_capture.sv",
    "rtl/crx_lane_rx.sv",
    "rtl/crx_clk_rst.sv",
    "rtl/crx_spi.sv",
    "rtl/crx_ddr_out.sv",
    "rtl/crx_host_tx.sv",
    "rtl/crx_core.sv",
    "rtl/crx_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "adc_clk0",
      "period_ns": 31.25,
      "target_ns": 31.25
    },
    {
      "port": "adc_clk1",
      "period_ns": 31.25,
      "target_ns": 31.25
    },
    {
      "port": "adc_clk2",
      "period_ns": 31.25,
      "target_ns": 31.25
    },
    {
      "port": "spi_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "crx_tb",
    "files": [
      "tb/crx_tb_adc.sv",
      "tb/crx_tb_spi.sv",
      "tb/crx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=channelizer",
      "+test=merge",
      "+test=ring",
      "+test=resets",
      "+test=spi",
      "+test=adc_margin",
      "+test=host",
      "+test=test_mode",
      "+test=lane_clear",
      "+test=lane_stops"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/chan.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "crx_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/crx_chip/config.mk",
    "sdc": [
      "constraints/crx_chip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replay_speed",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
