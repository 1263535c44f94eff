# ============================================================================
# top_config.tcl : top-level floorplan, layer and scan settings
# ============================================================================

set design_name   csr_top
set sram_masters  {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set corr_views    [expr {[info exists ::env(CORR_VIEWS)] ? $::env(CORR_VIEWS) : "build/csr_corr/views"}]
set block_views   [list slow $corr_views/csr_corr_slow.lib fast $corr_views/csr_corr_fast.lib]
set block_lefs    [list $corr_views/csr_corr.lef]

# ----------------------------------------------------------------------------
# Regions, north to south
# ----------------------------------------------------------------------------
# A 4:1 strip. The partition band takes its height from the partition's
# abstract, and the die width follows from the band.
set north_margin       20.0
set west_column        200.0
set partition_channel  20.0
set east_margin        20.0
set channel_a          170.0
set sram_row           119.0
set channel_b          170.0
set doppler_gap        200.0
set snapshot_gap       800.0
set south_margin       17.0
set target_aspect      4.0
set aspect_band        {3.98 4.02}
set max_channel        40.0

set core_margin_x      4.32
set core_margin_y      7.56
set sram_halo          10.0
set sram_spacing       4.8
set bank_strip         30.0

# Supply straps
set strap_width        5.0
set strap_pitch        151.2
set sram_strap_pitch   20.0

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set min_routing_layer  Metal2
set max_routing_layer  TopMetal2
set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set place_density      0.65
set scan_chains        {clk {16 17 18 19} ring_clk {20}}
set scan_pin_edge      west

# ----------------------------------------------------------------------------
# Constraints and wire values of every stage
# ----------------------------------------------------------------------------
source tools/top_hooks.tcl

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

proc read_top_constraints {tree_built} {
    global rcx_rules
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(FLOW_SDC)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_wire_values
    aim_at_signoff $rcx_rules
}
