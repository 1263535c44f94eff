# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set top      $env(SYNTH_TOP)
set reports  $env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner first, since the first library sets the units. The SRAM and
# partition views follow it.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# Wire loads come from the technology LEF, not from the library's wire load
# model, which more than doubles the area of a large block.
set lefs $env(SYNTH_LEFS)
read_lef -tech [lindex $lefs 0]
read_lef -library {*}[lrange $lefs 1 end]

# Scan flops are placed by the scan swap after the floorplan, and the plain
# clock gate has no test pin.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names, polarity and count so that the RTL check pairs
# them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)

# At most eight flops behind an inferred gate, which is the fanout limit of
# the library, so a gate needs no tree of its own. The gate's test pin is
# tied low here and joined to scan_mode by the scan step.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8

# ----------------------------------------------------------------------------
# Read and link
# ----------------------------------------------------------------------------
set read_options [list -top $top -include $env(SYNTH_INCLUDE) -language 1364-2005]
foreach box $env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesize
# ----------------------------------------------------------------------------
# SYNTH_HINTS names a folder for the inner stages and hints of the
# equivalence check. Neither changes the netlist under the register policy
# above.
set synth_options {-effort medium}
if {[info exists env(SYNTH_HINTS)]} {
    lappend synth_options -stages $env(SYNTH_HINTS)
}
synthesize {*}$synth_options
write_netlist $env(SYNTH_NETLIST)
if {[info exists env(SYNTH_HINTS)]} {
    write_hints $env(SYNTH_HINTS)
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_cell_usage       > $reports/synth_area.rpt
report_design_area     >> $reports/synth_area.rpt
report_wns -max         > $reports/synth_timing.rpt
report_tns -max        >> $reports/synth_timing.rpt
report_checks -group_path_count 5 >> $reports/synth_timing.rpt
report_estimate         > $reports/synth_estimate.rpt
