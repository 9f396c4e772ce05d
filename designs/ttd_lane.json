{
  "top": "ttd_lane",
  "files": [
    "rtl/ttd_pkg.sv",
    "rtl/ttd_coef_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lane/lane_arith_pkg.sv",
    "rtl/lane/complex_gain.sv",
    "rtl/lane/farrow.sv",
    "rtl/lane/halfband_interpolator.sv",
    "rtl/lane/horner_stage.sv",
    "rtl/lane/lane_gearbox.sv",
    "rtl/lane/lane_output.sv",
    "rtl/lane/lane_port_regs.sv",
    "rtl/lane/saturate.sv",
    "rtl/lane/transposed_fir.sv",
    "rtl/lane/ttd_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dac",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_half",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ttd_tb",
    "files": [
      "rtl/lib/sram_rf_64x64.sv",
      "rtl/lib/sram_sp_256x64.sv",
      "rtl/regfile/access_handshake.sv",
      "rtl/regfile/ahb_slave.sv",
      "rtl/regfile/half_monitor.sv",
      "rtl/regfile/lane_shadow.sv",
      "rtl/regfile/regfile.sv",
      "rtl/regfile/update_handshake.sv",
      "rtl/obs/align_derotate.sv",
      "rtl/obs/align_differentiator.sv",
      "rtl/obs/align_farrow.sv",
      "rtl/obs/aligner.sv",
      "rtl/obs/capture.sv",
      "rtl/obs/correlator.sv",
      "rtl/obs/obs_fifo.sv",
      "rtl/obs/obs_path.sv",
      "rtl/top/beam_in.sv",
      "rtl/top/clock_divider.sv",
      "rtl/top/clocks.sv",
      "rtl/top/delay_buffer.sv",
      "rtl/top/delay_read.sv",
      "rtl/top/passthru.sv",
      "rtl/top/ttd_top.sv",
      "tb/ttd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=steps",
      "+test=updates",
      "+test=resets_dac",
      "+test=resets_obs",
      "+test=resets_other",
      "+test=clock_stop",
      "+test=observe"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ttd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ttd_lane/config.mk",
    "sdc": [
      "constraints/ttd_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
