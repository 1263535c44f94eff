# ============================================================================
# handoff_netlist.tcl : netlists and constraints of one level and mode
# ============================================================================

set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_OUT)
source flow/${level}_config.tcl
source flow/${level}_backend.tcl

set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Corners of sign-off and the final layout
# ----------------------------------------------------------------------------
# The reference register of the port delays is the one nearest the mean
# arrival at both corners.
define_corners slow fast
foreach {corner cells srams} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $cell_dir/lib/sg13g2_stdcell_$cells.lib
    foreach sram $sram_masters {
        read_liberty -corner $corner $sram_dir/lib/${sram}_$srams.lib
    }
}
foreach {corner view} $block_views {
    read_liberty -corner $corner $view
}
read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Without supplies for timing and simulation, fill cells left out. With
# supplies for LVS and power, every cell kept.
if {$mode eq "func"} {
    write_verilog -remove_cells $fill_cells $out_dir/verilog/$design_name.v
    write_verilog -include_pwr_gnd $out_dir/verilog/$design_name.pg.v
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# Written from the committed constraints on the extracted layout, so that the
# port delays name the reference register that the mean clock arrival gives
# and the file stands without the helper that finds it.
foreach corner {slow fast} {
    read_spef -corner $corner [dict get $::env(HANDOFF_SPEF) $corner]
}
set ::clock_tree_built 1
read_sdc constraints/$design_name.$mode.sdc
write_sdc $out_dir/sdc/$design_name.$mode.final.sdc
