{
  "top": "xtc",
  "files": [
    "rtl/xtc_pkg.sv",
    "rtl/xtc.sv",
    "rtl/xtc_aux_arbiter.sv",
    "rtl/xtc_bin_frontend.sv",
    "rtl/xtc_bin_lane.sv",
    "rtl/xtc_bin_pack.sv",
    "rtl/xtc_bin_processor.sv",
    "rtl/xtc_bin_writer.sv",
    "rtl/xtc_booth_multiplier.sv",
    "rtl/xtc_butterfly.sv",
    "rtl/xtc_clock_gate.sv",
    "rtl/xtc_clock_mux.sv",
    "rtl/xtc_complex_multiplier.sv",
    "rtl/xtc_engine_control.sv",
    "rtl/xtc_fft_engine.sv",
    "rtl/xtc_fifo.sv",
    "rtl/xtc_framer.sv",
    "rtl/xtc_mbist.sv",
    "rtl/xtc_passthrough.sv",
    "rtl/xtc_prefix_adder.sv",
    "rtl/xtc_read_crossbar.sv",
    "rtl/xtc_reset_sync.sv",
    "rtl/xtc_ring.sv",
    "rtl/xtc_ring_node.sv",
    "rtl/xtc_separator.sv",
    "rtl/xtc_sequencer.sv",
    "rtl/xtc_settings_receiver.sv",
    "rtl/xtc_skid_buffer.sv",
    "rtl/xtc_sram_256x32.sv",
    "rtl/xtc_sram_256x64.sv",
    "rtl/xtc_sram_64x64.sv",
    "rtl/xtc_sram_port.sv",
    "rtl/xtc_subtractor.sv",
    "rtl/xtc_sync.sv",
    "rtl/xtc_twiddle_rom.sv",
    "rtl/xtc_weight_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xtc_tb",
    "files": [
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_scale",
      "+test=stalls",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=mbist",
      "+test=freeze_resets",
      "+test=max_step",
      "+test=settings",
      "+test=mbist_align",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
