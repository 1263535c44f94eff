# ============================================================================
# top_groute.tcl : guard diodes, global route and repair
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl
source flow/top_backend.tcl
source flow/antenna.tcl

read_db $build_dir/4_cts.odb
read_top_constraints 1

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Guard diodes
# ----------------------------------------------------------------------------
# The router's antenna check sees the gates behind the macros' pins only by
# their LEFs, which leave out most of the wire inside. Every SRAM input and
# every gate that a macro drives gets a diode while the cells around can
# still move. The partitions have diodes beside their own inputs.
lassign [place_guard_diodes [guard_diodes [srams] [partitions]]] guards guards_without_room

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals may use TopMetal2. The partitions' abstracts block Metal1 to
# TopMetal1 over their whole area, and the SRAMs block Metal1 to Metal4, so
# over the partitions only TopMetal2 is left and over the SRAMs Metal5 and
# up.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
hold_routing_layers $htree_layers [get_nets [concat clk [lmap net [htree_nets] { $net getName }]]]

set congestion_file $build_dir/reports/5_1_groute_congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
set overflow [congestion_count $congestion_file]

estimate_parasitics -global_routing
puts [format "global route: wns %.3f tns %.3f hold_fast %.3f overflow %s" \
          [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
          [sta::worst_slack -min -corner fast] $overflow]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The diode is barred from repair in every other step.
unset_dont_use $diode_cell
repair_antennas $diode_cell -ratio_margin $antenna_margin
set_dont_use $diode_cell

# ----------------------------------------------------------------------------
# Timing repair on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $groute_setup_margin
set before_hold [instance_names]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete $congestion_file
global_route -end_incremental
note_hold_cells $build_dir/reports/hold_cells.txt [new_buffers $before_hold]
set overflow [congestion_count $congestion_file]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $build_dir/5_1_groute.odb

estimate_parasitics -global_routing
stage_report 5_1_groute [list overflow $overflow guard_diodes $guards guard_diodes_without_room $guards_without_room]
report_clock_figures $build_dir/reports/5_1_groute_clock.rpt $block_views
