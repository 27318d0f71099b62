{
  "top": "maltonic_wfs",
  "files": [
    "rtl/wfs_pkg.sv",
    "rtl/wfs_shift_pkg.sv",
    "rtl/wfs_sync.sv",
    "rtl/wfs_reset_sync.sv",
    "rtl/wfs_clock_gate.sv",
    "rtl/wfs_sram_256x48.sv",
    "rtl/wfs_sram_512x64.sv",
    "rtl/wfs_sram_256x64.sv",
    "rtl/wfs_divider.sv",
    "rtl/wfs_mirror_pipe.sv",
    "rtl/wfs_apb_regs.sv",
    "rtl/wfs_tap.sv",
    "rtl/wfs_mbist_collar.sv",
    "rtl/wfs_mbist.sv",
    "rtl/wfs_band_port.sv",
    "rtl/wfs_ingest.sv",
    "rtl/wfs_scheduler.sv",
    "rtl/wfs_template_port.sv",
    "rtl/wfs_correlator.sv",
    "rtl/wfs_peak_fit.sv",
    "rtl/wfs_template_updater.sv",
    "rtl/wfs_noise_estimator.sv",
    "rtl/wfs_record_out.sv",
    "rtl/maltonic_wfs.sv"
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
    "files": ["tb/wfs_model_pkg.sv", "tb/maltonic_wfs_tb.sv"],
    "inc": ["tb"],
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
      "+test=scan_request +seed=12 +stuck_bank=2",
      "+test=breaks_scan_fit +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/wfs_model_pkg.sv",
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
