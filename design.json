{
  "top": "ddm",
  "files": [
    "rtl/ddm_pkg.sv",
    "rtl/ddm_fft_pkg.sv",
    "rtl/ddm.sv",
    "rtl/ddm_clock_gate.sv",
    "rtl/ddm_correlate.sv",
    "rtl/ddm_fft.sv",
    "rtl/ddm_fft_ring.sv",
    "rtl/ddm_fft_shift.sv",
    "rtl/ddm_fft_stage.sv",
    "rtl/ddm_fft_twiddle.sv",
    "rtl/ddm_lag_buffer.sv",
    "rtl/ddm_map.sv",
    "rtl/ddm_phasor_rom.sv",
    "rtl/ddm_replica_in.sv",
    "rtl/ddm_reset_sync.sv",
    "rtl/ddm_sample_in.sv",
    "rtl/ddm_sequencer.sv",
    "rtl/ddm_sram_1p_256x32.sv",
    "rtl/ddm_sram_1p_512x64.sv",
    "rtl/ddm_sram_2p_256x32.sv",
    "rtl/ddm_sram_2p_512x32.sv",
    "rtl/ddm_twiddle_rom.sv",
    "rtl/ddm_zoom.sv",
    "rtl/ddm_zoom_mac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.145,
      "target_ns": 8.145
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ddm_tb",
    "files": [
      "tb/ddm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=open_service",
      "+test=idle",
      "+test=reenable",
      "+test=reset,mixed_reset",
      "+test=ready,ready_stall,ready_half,mixed_truncated,mixed_waiting",
      "+test=replicas,mixed_meetings,late_replica",
      "+test=settings,mixed_single,mixed_pairs,mixed_single_block",
      "+test=offsets",
      "+test=lengths",
      "+test=scaling",
      "+test=transforms"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/ddm_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
