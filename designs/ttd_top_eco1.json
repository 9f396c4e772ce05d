{
  "top": "ttd_top",
  "files": [
    "build/eco1/src/rtl/ttd_pkg.sv",
    "build/eco1/src/rtl/ttd_coef_pkg.sv",
    "build/eco1/src/rtl/lib/clock_gate.sv",
    "build/eco1/src/rtl/lib/clock_mux.sv",
    "build/eco1/src/rtl/lib/reset_sync.sv",
    "build/eco1/src/rtl/lib/sram_rf_64x64.sv",
    "build/eco1/src/rtl/lib/sram_sp_256x64.sv",
    "build/eco1/src/rtl/lib/sync_bit.sv",
    "build/eco1/src/rtl/lane/lane_arith_pkg.sv",
    "build/eco1/src/rtl/lane/complex_gain.sv",
    "build/eco1/src/rtl/lane/farrow.sv",
    "build/eco1/src/rtl/lane/halfband_interpolator.sv",
    "build/eco1/src/rtl/lane/horner_stage.sv",
    "build/eco1/src/rtl/lane/lane_gearbox.sv",
    "build/eco1/src/rtl/lane/lane_output.sv",
    "build/eco1/src/rtl/lane/lane_port_regs.sv",
    "build/eco1/src/rtl/lane/saturate.sv",
    "build/eco1/src/rtl/lane/transposed_fir.sv",
    "build/eco1/src/rtl/lane/ttd_lane.sv",
    "build/eco1/src/rtl/regfile/access_handshake.sv",
    "build/eco1/src/rtl/regfile/ahb_slave.sv",
    "build/eco1/src/rtl/regfile/half_monitor.sv",
    "build/eco1/src/rtl/regfile/lane_shadow.sv",
    "build/eco1/src/rtl/regfile/regfile.sv",
    "build/eco1/src/rtl/regfile/update_handshake.sv",
    "build/eco1/src/rtl/obs/align_derotate.sv",
    "build/eco1/src/rtl/obs/align_differentiator.sv",
    "build/eco1/src/rtl/obs/align_farrow.sv",
    "build/eco1/src/rtl/obs/aligner.sv",
    "build/eco1/src/rtl/obs/capture.sv",
    "build/eco1/src/rtl/obs/correlator.sv",
    "build/eco1/src/rtl/obs/obs_fifo.sv",
    "build/eco1/src/rtl/obs/obs_path.sv",
    "build/eco1/src/rtl/top/beam_in.sv",
    "build/eco1/src/rtl/top/clock_divider.sv",
    "build/eco1/src/rtl/top/clocks.sv",
    "build/eco1/src/rtl/top/delay_buffer.sv",
    "build/eco1/src/rtl/top/delay_read.sv",
    "build/eco1/src/rtl/top/passthru.sv",
    "build/eco1/src/rtl/top/ttd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dac",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_obs",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "clk_thru",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dac_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_thru_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ttd_tb",
    "files": [
      "build/eco1/src/tb/ttd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=steps",
      "+test=updates",
      "+test=resets_dac",
      "+test=resets_obs",
      "+test=resets_other",
      "+test=clock_stop",
      "+test=observe",
      "+test=timeout +cases=build/eco1/src/tests/cases",
      "+test=timeout_edges +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/ttd_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "ttd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ttd_top/config.mk",
    "sdc": [
      "constraints/ttd_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
