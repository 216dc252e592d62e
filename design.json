{
  "top": "impulse_canceller",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32_dual.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x16.sv",
    "rtl/address_generator.sv",
    "rtl/ahb_slave.sv",
    "rtl/alignment_shifter.sv",
    "rtl/async_fifo.sv",
    "rtl/bank_select.sv",
    "rtl/carry_save_level.sv",
    "rtl/complex_multiplier.sv",
    "rtl/equalizer.sv",
    "rtl/equalizer_product_sum.sv",
    "rtl/fft_engine.sv",
    "rtl/impulse_detector.sv",
    "rtl/pass_sequencer.sv",
    "rtl/radix4_butterfly.sv",
    "rtl/register_file.sv",
    "rtl/remodulator.sv",
    "rtl/residual_magnitude.sv",
    "rtl/rx_buffer_port.sv",
    "rtl/sample_input.sv",
    "rtl/twiddle_product_sum.sv",
    "rtl/twiddle_rom.sv",
    "rtl/twiddle_table.sv",
    "rtl/impulse_canceller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "fe_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "impulse_canceller_tb",
    "files": [
      "model/canceller_model_pkg.sv",
      "tb/canceller_tb_pkg.sv",
      "tb/impulse_canceller_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=registers",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_front",
      "+test=reset_bus",
      "+test=reset_all",
      "+test=resync",
      "+test=wake",
      "+test=detector",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/canceller_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
