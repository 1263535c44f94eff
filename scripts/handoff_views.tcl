# ============================================================================
# handoff_views.tcl : top-level abstract, timing view and parasitics
# ============================================================================
# One corner a session. With several corners loaded, the fast view takes the
# slow corner's clock-to-output, which would hide hold at the next level.

source flow/top_config.tcl

set cell_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out_dir     $::env(HANDOFF_OUT)
set corner      $::env(HANDOFF_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# ----------------------------------------------------------------------------
# Libraries of the corner and the final layout
# ----------------------------------------------------------------------------
read_liberty $cell_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $sram_masters {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_liberty $corr_views/csr_corr_$corner.lib
read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/lef/$design_name.lef
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The constraints leave out the driving cells, which would add the clock
# port's driver to every arc of the view. The tree is built, so the port
# delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

source $cell_dir/setRC.tcl
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/spef/${design_name}_$corner.spef
read_spef $out_dir/spef/${design_name}_$corner.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design_name}_$corner $out_dir/lib/${design_name}_$corner.lib
