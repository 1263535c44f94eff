# ============================================================================
# top_groute.tcl : partition antenna diodes, global route and repair
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl
source flow/top_backend.tcl

read_db $build_dir/4_cts.odb
read_top_constraints 1

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Diodes at the partitions' edges
# ----------------------------------------------------------------------------
# The partition's abstract carries no gate area for its inputs, so the
# router's antenna check cannot see the gates behind them. A diode goes
# beside every partition input pin and beside every gate that a partition
# output drives. The clock pins are left out, since their nets end on the
# tap buffers a few microns away.
set diode_master [$db findMaster $diode_cell]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set inst [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
    $inst setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}

foreach partition [partitions] {
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        set box [$iterm getBBox]
        if {[$iterm isInputSignal]} {
            add_diode $net [$box xCenter] [expr {[$box yMin] - [dbu 16.0]}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                set gate [[$load getInst] getBBox]
                add_diode $net [$gate xMax] [$gate yMin]
            }
        }
    }
}
global_connect
detailed_placement
check_placement
puts "$diodes diodes at the partitions' pins"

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
stage_report 5_1_groute [list overflow $overflow partition_diodes $diodes]
report_clock_figures $build_dir/reports/5_1_groute_clock.rpt $block_views
