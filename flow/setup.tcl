# ============================================================================
# setup.tcl : libraries, corners and wire values for every stage
# ============================================================================

# Technology and cells come from the flow's platform, whose LEF sign-off
# reads too. The kit's technology LEF names via rules that it lacks.
set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The SRAM views of the fast corner are characterized at -55 C and the cells
# at -40 C. Both are the fast corner of sign-off.
define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
foreach {corner view} $block_views {
    read_liberty -corner $corner $view
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
proc read_physical_views {} {
    global cell_dir sram_dir sram_masters block_lefs
    read_lef $cell_dir/lef/sg13g2_tech.lef
    read_lef $cell_dir/lef/sg13g2_stdcell.lef
    foreach sram $sram_masters {
        read_lef $sram_dir/lef/$sram.lef
    }
    foreach lef $block_lefs {
        read_lef $lef
    }
}

# ----------------------------------------------------------------------------
# Cells barred from repair
# ----------------------------------------------------------------------------
# Scan flops come only from the scan swap, and the plain clock gate has no
# test pin.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------
proc set_wire_values {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
