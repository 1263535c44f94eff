# ============================================================================
# top_final.tcl : top-level antennas, fill and final views
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl
source flow/top_backend.tcl
source flow/antenna.tcl
source flow/antenna_routed.tcl

read_db $build_dir/5_5_eco.odb
read_top_constraints 1

# The stage report takes the hold bound of scan shift at the down-converter
# and recorder inputs, as the repairs before it do.
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {smp_data[*] smp_valid smp_mark rec_ready}]

# ----------------------------------------------------------------------------
# Antennas after the repairs
# ----------------------------------------------------------------------------
# The routed repairs and the data path ECO have added and rerouted cells
# since global route. Their macro pins and gates get guard diodes too, and
# the gates over half the limit get theirs by the extracted wires' slack.
time_extracted_wires $rcx_rules
lassign [repair_routed_antennas [srams] [partitions] $build_dir/reports/6_final $antenna_min_slack] \
    guards guards_without_room rounds over_share highest router_nets

# ----------------------------------------------------------------------------
# Limits after the diodes
# ----------------------------------------------------------------------------
# The diodes' routes push some neighbouring nets round crowded spots. On
# the first layout of run 24, sign-off then found a D pin at 2.603 ns of
# slew and an inv_1 driving 315 fF. The routed repair runs again, with the
# slew bound of the routed repair stage and a capacitance margin for
# sign-off's heavier extraction, and keeps only rounds that lose no slack.
set_max_transition 2.2 [current_design]
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
repair_limits_on_extracted_wires $rcx_rules
set limit_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} { incr limit_cells }
}
incr router_nets [repair_router_antennas $build_dir/reports/6_final_limits_antenna_drc.rpt]
lassign [gates_left $build_dir/reports/6_final $antenna_min_slack] over_share highest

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
stage_report 6_final [list router_drc $markers antenna_nets $antennas wiring_faults $wiring_faults \
                              guard_diodes $guards guard_diodes_without_room $guards_without_room \
                              antenna_gates_over_share [join $rounds /] antenna_router_nets $router_nets \
                              antenna_over_share $over_share antenna_highest $highest \
                              limit_cells $limit_cells]
report_clock_figures $build_dir/reports/6_final_clock.rpt $block_views
