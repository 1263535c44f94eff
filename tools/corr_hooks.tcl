# ============================================================================
# corr_hooks.tcl : laypnr options of the partition back end
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Without a bound the tree builder spends skew on data paths, and the
# registers' spread must stay within 0.3 ns. Inverters are left out so that
# the code SRAM can hang on any net of the tree without a phase check.
set cts_tool_options {-max_skew 0.15 -no_inverters}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Port buffers stay through every later repair.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}
