# ============================================================================
# top_route.tcl : top-level detailed route
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl
source flow/top_backend.tcl

read_db $build_dir/5_1_groute.odb
read_top_constraints 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc $build_dir/reports/5_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -droute_end_iter 64 \
    -or_seed 1

set markers [count_markers $build_dir/reports/5_route_drc.rpt]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db $build_dir/5_route.odb

time_extracted_wires $rcx_rules
stage_report 5_route [list router_drc $markers]
report_clock_figures $build_dir/reports/5_route_clock.rpt $block_views
