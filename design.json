{
  "top": "jessore_pdet",
  "files": [
    "rtl/pdet_pkg.sv",
    "rtl/pdet_sync.sv",
    "rtl/pdet_reset_sync.sv",
    "rtl/pdet_clock_gate.sv",
    "rtl/pdet_sram_1p512x32.sv",
    "rtl/pdet_sram_2p256x32.sv",
    "rtl/pdet_sram_1p256x32.sv",
    "rtl/pdet_power.sv",
    "rtl/pdet_agc.sv",
    "rtl/pdet_mixer.sv",
    "rtl/pdet_chan_filter.sv",
    "rtl/pdet_freq_disc.sv",
    "rtl/pdet_fsk_lane.sv",
    "rtl/pdet_dsss_corr.sv",
    "rtl/pdet_replay.sv",
    "rtl/pdet_cmul.sv",
    "rtl/pdet_dechirp.sv",
    "rtl/pdet_fft.sv",
    "rtl/pdet_peak.sv",
    "rtl/pdet_event.sv",
    "rtl/pdet_apb.sv",
    "rtl/pdet_regs.sv",
    "rtl/jessore_pdet.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "apb_pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "jessore_pdet_tb",
    "files": ["tb/jessore_pdet_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=core_reset", "+test=apb_reset", "+test=replay",
                 "+test=overflow", "+test=registers", "+test=cases"]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdet_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/jessore_pdet.sdc"]},
  "goal": {"figure": "bench_cycles_per_adc_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
