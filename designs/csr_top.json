{
  "top": "csr_top",
  "files": [
    "rtl/csr_sync2.v",
    "rtl/csr_reset_sync.v",
    "rtl/csr_clock_gate.v",
    "rtl/csr_sram_256x16.v",
    "rtl/csr_sram_256x32.v",
    "rtl/csr_sram_256x48.v",
    "rtl/csr_corr_adder_node.v",
    "rtl/csr_corr_tap_group.v",
    "rtl/csr_corr_tap_mask.v",
    "rtl/csr_corr_tree.v",
    "rtl/csr_corr_delay_line.v",
    "rtl/csr_corr_code_load.v",
    "rtl/csr_corr.v",
    "rtl/csr_settings.v",
    "rtl/csr_ring.v",
    "rtl/csr_config.v",
    "rtl/csr_nco_table.v",
    "rtl/csr_nco.v",
    "rtl/csr_derotator.v",
    "rtl/csr_track.v",
    "rtl/csr_sequencer.v",
    "rtl/csr_load_ctrl.v",
    "rtl/csr_front.v",
    "rtl/csr_max4.v",
    "rtl/csr_max_tree.v",
    "rtl/csr_ext_maxima.v",
    "rtl/csr_ext_lane.v",
    "rtl/csr_path_list.v",
    "rtl/csr_combiner.v",
    "rtl/csr_doppler.v",
    "rtl/csr_doppler_accum.v",
    "rtl/csr_doppler_ctrl.v",
    "rtl/csr_doppler_lane.v",
    "rtl/csr_doppler_reader.v",
    "rtl/csr_doppler_unload.v",
    "rtl/csr_extractor.v",
    "rtl/csr_outstage.v",
    "rtl/csr_snap_buf.v",
    "rtl/csr_snap_reader.v",
    "rtl/csr_top.v"
  ],
  "inc": [
    "rtl"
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
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +figures +ring_ns=40",
      "+case=gaps +ring_ns=7",
      "+case=len511 +ring_ns=7",
      "+case=windowend63 +ring_ns=7",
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
