{
  "top": "csr_corr",
  "files": [
    "rtl/csr_clock_gate.v",
    "rtl/csr_sram_256x16.v",
    "rtl/csr_corr_adder_node.v",
    "rtl/csr_corr_tap_group.v",
    "rtl/csr_corr_tap_mask.v",
    "rtl/csr_corr_tree.v",
    "rtl/csr_corr_delay_line.v",
    "rtl/csr_corr_code_load.v",
    "rtl/csr_corr.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "csr_tb",
    "files": [
      "rtl/csr_sync2.v",
      "rtl/csr_reset_sync.v",
      "rtl/csr_sram_256x32.v",
      "rtl/csr_sram_256x48.v",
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
      "rtl/csr_top.v",
      "tb/csr_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_corr0",
    "plusargs": [
      "+case=workload +figures +ring_ns=40",
      "+case=gaps +ring_ns=7",
      "+case=len511 +ring_ns=7",
      "+case=len63 +ring_ns=7",
      "+case=len657 +ring_ns=7",
      "+case=twopaths +ring_ns=7",
      "+case=fullscale +ring_ns=7",
      "+case=lchange +ring_ns=40",
      "+case=wrap +ring_ns=7",
      "+case=midset +ring_ns=7",
      "+test=stalls +case=workload +ring_ns=7 +seed=3",
      "+test=resets +case=len63 +ring_ns=40 +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/csr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/corr_config.tcl",
    "sdc": [
      "constraints/csr_corr.func.sdc"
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
