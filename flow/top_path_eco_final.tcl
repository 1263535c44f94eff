# ============================================================================
# top_path_eco_final.tcl : antennas, fill and final views after the ECO
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl
source flow/top_backend.tcl

read_db $build_dir/5_route.odb
read_top_constraints 1

# The stage report takes the hold bound of scan shift at the down-converter
# and recorder inputs, as the repairs before it do.
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {smp_data[*] smp_valid smp_mark rec_ready}]

# ----------------------------------------------------------------------------
# Antennas of the rerouted nets
# ----------------------------------------------------------------------------
# The ECO routes its nets without an antenna pass. Diodes on the nets over
# the ratio are routed in place.
if {[check_antennas] > 0} {
    unset_dont_use $diode_cell
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    set_dont_use $diode_cell
    detailed_route \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer \
        -droute_end_iter 64 \
        -or_seed 1
}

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
# Scan chains
# ----------------------------------------------------------------------------
# Lengths of the top's chains, traced from each scan output back to its
# input through buffers and inverters, since the ECO adds flops to a chain.
proc scan_chain_length {chain} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set seen [dict create]
    while {$net ne $start} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { error "scan chain $chain: net [$net getName] has no driver" }
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getName]]} { error "scan chain $chain: loop at [$inst getName]" }
        dict set seen [$inst getName] 1
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            incr length
            set net [[$inst findITerm SCD] getNet]
        } elseif {[is_buffer $inst] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan chain $chain: [$inst getName] ($master) on the chain"
        }
        if {$net eq "NULL"} { error "scan chain $chain: open at [$inst getName]" }
    }
    return $length
}

set lengths {}
dict for {clock chains} $scan_chains {
    foreach chain $chains { lappend lengths [scan_chain_length $chain] }
}
set channel [open $build_dir/reports/6_final_scan.rpt w]
puts $channel [format "scan_chains       %s" $lengths]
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
time_extracted_wires $rcx_rules
stage_report 6_final [list router_drc $markers antenna_nets $antennas wiring_faults $wiring_faults]
report_clock_figures $build_dir/reports/6_final_clock.rpt $block_views
