# ============================================================================
# top_final.tcl : top-level routed repair, fill and final views
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl
source flow/top_backend.tcl

read_db $build_dir/5_route.odb
read_top_constraints 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
set before_hold [instance_names]
repair_extracted_wires $rcx_rules
note_hold_cells $build_dir/reports/hold_cells.txt [new_buffers $before_hold]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain filler cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $build_dir/reports/6_final_antenna.rpt]
drt::check_drc -output_file $build_dir/reports/6_final_drc.rpt
set markers [count_markers $build_dir/reports/6_final_drc.rpt]
set wiring_faults [wiring_faults]

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
time_extracted_wires $rcx_rules
stage_report 6_final [list router_drc $markers antenna_nets $antennas wiring_faults $wiring_faults]
report_clock_figures $build_dir/reports/6_final_clock.rpt $block_views
