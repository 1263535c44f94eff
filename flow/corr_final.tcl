# ============================================================================
# corr_final.tcl : partition fill, checks and final views
# ============================================================================

source flow/corr_config.tcl
source flow/setup.tcl
source flow/corr_backend.tcl
source flow/antenna.tcl
source flow/antenna_routed.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Gates over half the limit get diodes by the extracted wires' slack, and
# cells added since global route get guard diodes.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
lassign [repair_routed_antennas [list [code_sram]] {} $build_dir/reports/6_final $antenna_min_slack] \
    guards guards_without_room rounds over_share highest router_nets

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
set markers 0
set channel [open $build_dir/reports/6_final_drc.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "violation type*" $line]} { incr markers }
}
close $channel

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
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
stage_report 6_final [list antenna_nets $antennas drc_markers $markers \
                           guard_diodes $guards guard_diodes_without_room $guards_without_room \
                           antenna_gates_over_share [join $rounds /] antenna_router_nets $router_nets \
                           antenna_over_share $over_share antenna_highest $highest]
report_clock_figures $build_dir/reports/6_final_clock.rpt [[code_sram] getName]
