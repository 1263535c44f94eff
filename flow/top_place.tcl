# ============================================================================
# top_place.tcl : top-level scan insertion and placement
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl
source flow/scan.tcl

read_db $build_dir/2_floorplan.odb
read_top_constraints 0

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set swapped [scan_swap]
global_connect

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

set lengths {}
dict for {clock chains} $scan_chains {
    lappend lengths {*}[scan_stitch $clock $chains $scan_pin_edge]
}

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
set channel [open $build_dir/reports/3_place.rpt w]
puts $channel [format "wns               %.3f" [sta::worst_slack -max -corner slow]]
puts $channel [format "tns               %.3f" [sta::total_negative_slack -max -corner slow]]
puts $channel [format "hold_wns_fast     %.3f" [sta::worst_slack -min -corner fast]]
puts $channel [format "scan_flops        %d" $swapped]
puts $channel [format "scan_chains       %s" $lengths]
close $channel

report_checks -corner slow -path_delay max -group_path_count 5 > $build_dir/reports/3_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $build_dir/reports/3_place_hold.rpt
