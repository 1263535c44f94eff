# ============================================================================
# corr_route.tcl : partition global route, antennas and detailed route
# ============================================================================

source flow/corr_config.tcl
source flow/setup.tcl
source flow/corr_backend.tcl
source flow/antenna.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values

# ----------------------------------------------------------------------------
# Guard diodes
# ----------------------------------------------------------------------------
# The router's antenna check sees the gates behind the code SRAM's pins only
# by its LEF, which leaves out most of the wire inside, and the top sees
# the partition only by its abstract. The SRAM's inputs, the gates that it
# drives and every input port get diodes while the cells around can still
# move.
lassign [place_guard_diodes [concat [port_diodes] [guard_diodes [list [code_sram]] {}]]] guards guards_without_room

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build_dir/reports/5_route_congestion.rpt
global_route -congestion_report_file $build_dir/reports/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
puts [format "global route: wns %.3f tns %.3f hold_fast %.3f" \
          [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
          [sta::worst_slack -min -corner fast]]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The diode is barred from repair in every other step.
unset_dont_use $diode_cell
repair_antennas $diode_cell -ratio_margin $antenna_margin
set_dont_use $diode_cell
check_antennas -report_file $build_dir/reports/5_route_antenna_global.rpt

# ----------------------------------------------------------------------------
# Timing repair on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
if {[sta::worst_slack -max -corner slow] < 0 || [sta::worst_slack -min -corner fast] < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.0
    set before_hold [instance_names]
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    note_hold_cells $build_dir/reports/hold_cells.txt [new_buffers $before_hold]
}

# The router writes the congestion file only when overflow is left.
set overflow 0
if {[file exists $build_dir/reports/5_route_congestion.rpt]} {
    set channel [open $build_dir/reports/5_route_congestion.rpt]
    set overflow [llength [regexp -all -inline {violation type} [read $channel]]]
    close $channel
}
stage_report 5_global_route [list overflow_edges $overflow guard_diodes $guards guard_diodes_without_room $guards_without_room]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc $build_dir/reports/5_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -droute_end_iter 64 \
    -or_seed 1

write_db $build_dir/5_route.odb
