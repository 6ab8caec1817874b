{
  "top": "cll_top",
  "files": [
    "rtl/cll_pkg.sv",
    "rtl/cll_clock_gate.sv",
    "rtl/cll_clock_mux.sv",
    "rtl/cll_sync2.sv",
    "rtl/cll_reset_sync.sv",
    "rtl/cll_sram_512x32.sv",
    "rtl/cll_sine_rom.sv",
    "rtl/cll_ref_coeffs.sv",
    "rtl/cll_nco.sv",
    "rtl/cll_ref_interp.sv",
    "rtl/cll_downconv.sv",
    "rtl/cll_decim2.sv",
    "rtl/cll_cancel.sv",
    "rtl/cll_loop_filter.sv",
    "rtl/cll_halfband_interp.sv",
    "rtl/cll_interp4.sv",
    "rtl/cll_upconv.sv",
    "rtl/cll_capture.sv",
    "rtl/cll_carrier.sv",
    "rtl/cll_clkgen.sv",
    "rtl/cll_rstgen.sv",
    "rtl/cll_async_fifo.sv",
    "rtl/cll_modem_if.sv",
    "rtl/cll_ctrl_if.sv",
    "rtl/cll_regs.sv",
    "rtl/cll_chan_table.sv",
    "rtl/cll_chan_seq.sv",
    "rtl/cll_cordic.sv",
    "rtl/cll_search_solver.sv",
    "rtl/cll_search.sv",
    "rtl/cll_gain_estimate.sv",
    "rtl/cll_adc_if.sv",
    "rtl/cll_dac_sum.sv",
    "rtl/cll_cancel_sum.sv",
    "rtl/cll_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 5.787,
      "target_ns": 5.787
    },
    {
      "port": "clk_bb",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cll_top_tb",
    "files": [
      "tb/cll_tb_pkg.sv",
      "tb/cll_tb_plant.sv",
      "tb/cll_tb_modem.sv",
      "tb/cll_tb_host.sv",
      "tb/cll_tb_release.sv",
      "tb/cll_tb_sums.sv",
      "tb/cll_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=switch,apply_wait",
      "+test=adjacent",
      "+test=regs,narrow_cancel,narrow_adjacent",
      "+test=resets,low_channels",
      "+test=cfg_reset",
      "+test=modem,cancel_steps",
      "+test=fullscale,spacing",
      "+test=switch_cancel,capture_end",
      "+test=envelope_lag",
      "+test=table_reset",
      "+test=silent_switch"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cll_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "cll_carrier"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cll_top/config.mk",
    "sdc": [
      "flow/cll_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
