# ============================================================================
# top_repair.tcl : top-level repair on the routed and extracted wires
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl
source flow/top_backend.tcl

read_db $build_dir/5_2_clock.odb
read_top_constraints 1

# Sign-off's extraction reads about 12% more capacitance at slow than the
# repair's own, so the routed repair holds slews that much below the
# library's 2.507 ns.
set_max_transition 2.2 [current_design]

# Scan shift gives the down-converter and recorder inputs a hold bound of
# 0 ns where the functional mode gives 0.1 ns, and the flow times the
# functional mode alone, so the routed repair takes the lower bound.
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {smp_data[*] smp_valid smp_mark rec_ready}]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
set before_hold [instance_names]
repair_extracted_wires $rcx_rules
note_hold_cells $build_dir/reports/hold_cells.txt [new_hold_buffers $before_hold]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db $build_dir/5_3_repair.odb

time_extracted_wires $rcx_rules
stage_report 5_3_repair
report_clock_figures $build_dir/reports/5_3_repair_clock.rpt $block_views
