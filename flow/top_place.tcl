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
hold_units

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
buffer_ports -inputs

# The repair leaves the loads of a port under case analysis on one net, and
# buffer_ports skips such a port. The scan enable and test mode are held so
# in every sign-off mode but switch in the chip, so each gets a buffer at its
# pin here, and a tree from the repair below.
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_port -net_name ${port}_port
}
repair_design_with_held_ports
detailed_placement

# ----------------------------------------------------------------------------
# SRAM input slew
# ----------------------------------------------------------------------------
# The macros allow 0.6 ns at their pins at the slow corner and 0.38 ns at
# the fast one, and sign-off also checks the typical corner, which the flow
# does not load. A pin over three quarters of the slow limit gets a buffer
# of its own beside it, in the group of its driver, since a bank strip keeps
# out every other cell.
estimate_parasitics -placement
set block [ord::get_db_block]
set sram_pin_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match *CLK* [[$iterm getMTerm] getName]]} continue
        set pin [get_pins "[$inst getName]/[string map {\[ \\[ \] \\]} [[$iterm getMTerm] getName]]"]
        if {[get_property $pin slew_max] <= $sram_pin_slew} continue
        set box [$iterm getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 14.0}]]
        set group NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set group [[$other getInst] getGroup] }
        }
        set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $pin -location $location \
                        -buffer_name sram_pin_buf -net_name sram_pin_net]
        if {$group ne "NULL"} { $group addInst [$block findInst [get_full_name $buffer]] }
        incr sram_pin_buffers
    }
}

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
puts $channel [format "sram_pin_buffers  %d" $sram_pin_buffers]
puts $channel [format "scan_flops        %d" $swapped]
puts $channel [format "scan_chains       %s" $lengths]
close $channel

report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/3_place_limits.rpt
report_checks -corner slow -path_delay max -group_path_count 5 > $build_dir/reports/3_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $build_dir/reports/3_place_hold.rpt
