{
  "top": "maltonic_wfs",
  "files": [
    "build/eco/src/rtl/wfs_pkg.sv",
    "build/eco/src/rtl/wfs_shift_pkg.sv",
    "build/eco/src/rtl/wfs_sync.sv",
    "build/eco/src/rtl/wfs_reset_sync.sv",
    "build/eco/src/rtl/wfs_clock_gate.sv",
    "build/eco/src/rtl/wfs_sram_256x48.sv",
    "build/eco/src/rtl/wfs_sram_512x64.sv",
    "build/eco/src/rtl/wfs_sram_256x64.sv",
    "build/eco/src/rtl/wfs_divider.sv",
    "build/eco/src/rtl/wfs_mirror_pipe.sv",
    "build/eco/src/rtl/wfs_apb_regs.sv",
    "build/eco/src/rtl/wfs_tap.sv",
    "build/eco/src/rtl/wfs_mbist_collar.sv",
    "build/eco/src/rtl/wfs_mbist.sv",
    "build/eco/src/rtl/wfs_band_port.sv",
    "build/eco/src/rtl/wfs_ingest.sv",
    "build/eco/src/rtl/wfs_scheduler.sv",
    "build/eco/src/rtl/wfs_template_port.sv",
    "build/eco/src/rtl/wfs_correlator.sv",
    "build/eco/src/rtl/wfs_peak_fit.sv",
    "build/eco/src/rtl/wfs_template_updater.sv",
    "build/eco/src/rtl/wfs_noise_estimator.sv",
    "build/eco/src/rtl/wfs_record_out.sv",
    "build/eco/src/rtl/maltonic_wfs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "pclk", "period_ns": 20, "target_ns": 20},
    {"port": "tck", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "maltonic_wfs_tb",
    "files": ["build/eco/src/tb/wfs_model_pkg.sv", "build/eco/src/tb/maltonic_wfs_tb.sv"],
    "inc": ["build/eco/src/tb"],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=peaks +seed=3",
      "+test=errors +seed=4",
      "+test=config +seed=5",
      "+test=tap +seed=6",
      "+test=resets +seed=7",
      "+test=scan +seed=8",
      "+test=bist_status +seed=9",
      "+test=scan_status +seed=11 +stuck_bank=2",
      "+test=scan_request +seed=12 +stuck_bank=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/wfs_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
