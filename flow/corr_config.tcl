# ============================================================================
# corr_config.tcl : partition floorplan, layer and scan settings
# ============================================================================

set design_name   csr_corr
set sram_masters  {RM_IHPSG13_1P_256x16_c2_bm_bist}
set block_views   {}
set block_lefs    {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The height is that of the partition band at the top. The width follows
# from the cell area after the scan swap and the SRAM at the target
# utilization, unless die_width is given.
set die_height         860.0
set die_width          {}
set target_utilization 0.62
set utilization_band   {0.58 0.68}
set core_margin_x      4.32
set core_margin_y      7.56
set sram_halo          10.0

# Delay-line pins, west and east at the same height
set delay_line_y       380.0
set delay_line_pitch   2.52

# Supply straps
set strap_width        2.2
set strap_pitch        75.6
set sram_strap_pitch   20.0

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set min_routing_layer  Metal2
set max_routing_layer  Metal5
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set place_density      0.72
set scan_chains        4
set scan_pin_edge      south
