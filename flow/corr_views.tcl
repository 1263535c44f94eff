# ============================================================================
# corr_views.tcl : partition abstract and timing view of one corner
# ============================================================================
# One corner a session, so that each view gets its own clock-to-output.

source flow/corr_config.tcl

set cell_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir $::env(BUILD_DIR)
set corner    $::env(VIEW_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $cell_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $sram_masters {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $::env(VIEW_DB)

# The view's constraints leave out the driving cells, which would add the
# clock port's driver to every arc. The tree is built, so the clock is
# propagated and the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $build_dir/views/csr_corr.views.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -ext_model_file $cell_dir/rcx_patterns.rules
write_spef $build_dir/views/csr_corr_$corner.spef
read_spef $build_dir/views/csr_corr_$corner.spef

write_timing_model -library_name csr_corr_$corner $build_dir/views/csr_corr_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/csr_corr.lef
}
