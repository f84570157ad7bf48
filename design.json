{
  "top": "exseq_slice",
  "files": [
    "rtl/exseq_clock_gate.v",
    "rtl/exseq_sram_512x64.v",
    "rtl/exseq_sram_64x64.v",
    "rtl/exseq_sync.v",
    "rtl/exseq_reset_sync.v",
    "rtl/exseq_config_sync.v",
    "rtl/exseq_ring.v",
    "rtl/exseq_window_bank.v",
    "rtl/exseq_window.v",
    "rtl/exseq_column_enables.v",
    "rtl/exseq_raster_writer.v",
    "rtl/exseq_row_generator.v",
    "rtl/exseq_aligner.v",
    "rtl/exseq_output_fifo.v",
    "rtl/exseq_slice.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.143, "target_ns": 7.143},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "exseq_slice_tb",
    "files": ["tb/exseq_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls +seed=1",
      "+test=rows",
      "+test=dose",
      "+test=tilt",
      "+test=contexts",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=wrap",
      "+test=bad_groups"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/exseq_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
