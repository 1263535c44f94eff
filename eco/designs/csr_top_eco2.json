{
  "top": "csr_top",
  "files": [
    "build/csr_top_eco2/src/rtl/csr_sync2.v",
    "build/csr_top_eco2/src/rtl/csr_reset_sync.v",
    "build/csr_top_eco2/src/rtl/csr_clock_gate.v",
    "build/csr_top_eco2/src/rtl/csr_sram_256x16.v",
    "build/csr_top_eco2/src/rtl/csr_sram_256x32.v",
    "build/csr_top_eco2/src/rtl/csr_sram_256x48.v",
    "build/csr_top_eco2/src/rtl/csr_corr_adder_node.v",
    "build/csr_top_eco2/src/rtl/csr_corr_tap_group.v",
    "build/csr_top_eco2/src/rtl/csr_corr_tap_mask.v",
    "build/csr_top_eco2/src/rtl/csr_corr_tree.v",
    "build/csr_top_eco2/src/rtl/csr_corr_delay_line.v",
    "build/csr_top_eco2/src/rtl/csr_corr_code_load.v",
    "build/csr_top_eco2/src/rtl/csr_corr.v",
    "build/csr_top_eco2/src/rtl/csr_settings.v",
    "build/csr_top_eco2/src/rtl/csr_ring.v",
    "build/csr_top_eco2/src/rtl/csr_config.v",
    "build/csr_top_eco2/src/rtl/csr_nco_table.v",
    "build/csr_top_eco2/src/rtl/csr_nco.v",
    "build/csr_top_eco2/src/rtl/csr_derotator.v",
    "build/csr_top_eco2/src/rtl/csr_track.v",
    "build/csr_top_eco2/src/rtl/csr_sequencer.v",
    "build/csr_top_eco2/src/rtl/csr_load_ctrl.v",
    "build/csr_top_eco2/src/rtl/csr_front.v",
    "build/csr_top_eco2/src/rtl/csr_max4.v",
    "build/csr_top_eco2/src/rtl/csr_max_tree.v",
    "build/csr_top_eco2/src/rtl/csr_ext_maxima.v",
    "build/csr_top_eco2/src/rtl/csr_ext_lane.v",
    "build/csr_top_eco2/src/rtl/csr_path_list.v",
    "build/csr_top_eco2/src/rtl/csr_combiner.v",
    "build/csr_top_eco2/src/rtl/csr_doppler.v",
    "build/csr_top_eco2/src/rtl/csr_doppler_accum.v",
    "build/csr_top_eco2/src/rtl/csr_doppler_ctrl.v",
    "build/csr_top_eco2/src/rtl/csr_doppler_lane.v",
    "build/csr_top_eco2/src/rtl/csr_doppler_reader.v",
    "build/csr_top_eco2/src/rtl/csr_doppler_unload.v",
    "build/csr_top_eco2/src/rtl/csr_extractor.v",
    "build/csr_top_eco2/src/rtl/csr_outstage.v",
    "build/csr_top_eco2/src/rtl/csr_snap_buf.v",
    "build/csr_top_eco2/src/rtl/csr_snap_reader.v",
    "build/csr_top_eco2/src/rtl/csr_top.v"
  ],
  "inc": [
    "build/csr_top_eco2/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "csr_tb",
    "files": [
      "tb/csr_tb.sv"
    ],
    "inc": [
      "build/csr_top_eco2/src/rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +figures +ring_ns=40",
      "+case=gaps +ring_ns=7",
      "+case=len511 +ring_ns=7",
      "+case=len63 +ring_ns=7",
      "+case=len657 +ring_ns=7",
      "+case=twopaths +ring_ns=7",
      "+case=fullscale +ring_ns=7",
      "+case=lchange +ring_ns=40",
      "+case=midset +ring_ns=7",
      "+case=shorten +ring_ns=7",
      "+test=stalls +case=workload +ring_ns=7 +seed=3",
      "+test=resets +case=len63 +ring_ns=40 +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/csr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "csr_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top_config.tcl",
    "sdc": [
      "constraints/csr_top.func.sdc"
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
