{
  "top": "spol",
  "files": [
    "build/spol_rfi_flag/rtl/spol_pkg.sv",
    "build/spol_rfi_flag/rtl/spol_sram_1p.sv",
    "build/spol_rfi_flag/rtl/spol_sram_2p.sv",
    "build/spol_rfi_flag/rtl/spol_clock_gate.sv",
    "build/spol_rfi_flag/rtl/spol_reset_sync.sv",
    "build/spol_rfi_flag/rtl/spol_sample_in.sv",
    "build/spol_rfi_flag/rtl/spol_window.sv",
    "build/spol_rfi_flag/rtl/spol_pfb.sv",
    "build/spol_rfi_flag/rtl/spol_accum.sv",
    "build/spol_rfi_flag/rtl/spol_result_out.sv",
    "build/spol_rfi_flag/rtl/spol_axil.sv",
    "build/spol_rfi_flag/rtl/spol_ctrl.sv",
    "build/spol_rfi_flag/rtl/spol_fft_butterfly.sv",
    "build/spol_rfi_flag/rtl/spol_fft_multiplier.sv",
    "build/spol_rfi_flag/rtl/spol_fft_twiddle.sv",
    "build/spol_rfi_flag/rtl/spol_fft_memory_stage.sv",
    "build/spol_rfi_flag/rtl/spol_fft_register_stage.sv",
    "build/spol_rfi_flag/rtl/spol_fft.sv",
    "build/spol_rfi_flag/rtl/spol_separate.sv",
    "build/spol_rfi_flag/rtl/spol_calibration.sv",
    "build/spol_rfi_flag/rtl/spol_combiner.sv",
    "build/spol_rfi_flag/rtl/spol_crossmult.sv",
    "build/spol_rfi_flag/rtl/spol_sideband.sv",
    "build/spol_rfi_flag/rtl/spol_rfi_power.sv",
    "build/spol_rfi_flag/rtl/spol_rfi.sv",
    "build/spol_rfi_flag/rtl/spol.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "s_axi_aclk", "period_ns": 13.332, "target_ns": 13.332}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "spol_tb",
    "files": ["build/spol_rfi_flag/tb/spol_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +case=rfi_frame1 +seed=2",
      "+test=gaps +case=rfi_step +seed=3",
      "+test=length1",
      "+test=long",
      "+test=review",
      "+test=sync_late",
      "+test=overflow",
      "+test=control",
      "+test=reset",
      "+test=reset +case=rfi_detector +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spol_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/spol_150_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_spectrum", "claimed": 512},
  "lineage": {"kind": "own", "documents": []}
}
