# ============================================================================
# corr_place.tcl : partition scan insertion and placement
# ============================================================================

source flow/corr_config.tcl
source flow/setup.tcl
source flow/scan.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
set_wire_values

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set swapped [scan_swap]
global_connect

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chains $chain }
set lengths [scan_stitch clk $chains $scan_pin_edge]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def

estimate_parasitics -placement
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set channel [open $build_dir/reports/3_place.rpt w]
puts $channel [format "wns               %.3f" [sta::worst_slack -max -corner slow]]
puts $channel [format "tns               %.3f" [sta::total_negative_slack -max -corner slow]]
puts $channel [format "hold_wns_fast     %.3f" [sta::worst_slack -min -corner fast]]
puts $channel [format "utilization       %.3f" [expr {$area / $core_area}]]
puts $channel [format "scan_flops        %d" $swapped]
puts $channel [format "scan_chains       %s" $lengths]
puts $channel [format "instances         %d" [llength [$block getInsts]]]
close $channel

report_checks -corner slow -path_delay max -group_path_count 5 > $build_dir/reports/3_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $build_dir/reports/3_place_hold.rpt
