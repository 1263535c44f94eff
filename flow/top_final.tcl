# ============================================================================
# top_final.tcl : top-level antennas, fill and final views
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl
source flow/top_backend.tcl
source flow/antenna.tcl

read_db $build_dir/5_5_eco.odb
read_top_constraints 1

# The stage report takes the hold bound of scan shift at the down-converter
# and recorder inputs, as the repairs before it do.
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {smp_data[*] smp_valid smp_mark rec_ready}]

# ----------------------------------------------------------------------------
# Antennas after the repairs
# ----------------------------------------------------------------------------
# Global route placed diodes at the partitions' pins and repaired with a
# small margin. The routed repairs and the data path ECO have added and
# rerouted cells since. Guard diodes now go beside every macro input and
# every gate that a partition drives where none stands, and a diode beside
# each gate over antenna_share of the limit whose net has antenna_min_slack
# of setup slack on the extracted wires (antenna.tcl). A diode that finds
# no free site within guard_reach is taken out again and counted.
set antenna_min_slack 0.3
time_extracted_wires $rcx_rules
lassign [repair_routed_antennas [srams] [partitions] $build_dir/reports/6_final $antenna_min_slack] \
    guards guards_without_room rounds over_share highest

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
                              antenna_gates_over_share [join $rounds /] \
                              antenna_over_share $over_share antenna_highest $highest]
report_clock_figures $build_dir/reports/6_final_clock.rpt $block_views
