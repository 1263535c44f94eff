# ============================================================================
# top_hooks.tcl : laypnr commands and options of the top-level back end
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Without a bound the tree builder spends skew on data paths. Inverters are
# left out so that the SRAMs can hang on any net of the tree.
set cts_tool_options {-max_skew 0.15 -no_inverters}

# ----------------------------------------------------------------------------
# Timing as sign-off reads it
# ----------------------------------------------------------------------------
# Estimates follow the extraction rules, and every step times paths with
# sign-off's coupling and derates, so that repair aims at the figures that
# sign-off will report. The port budgets are fixed times, not shares of the
# period. Output buffers are kept through later repairs. The core is two
# thirds empty, so repair may spend area freely on the paths that miss.
proc aim_at_signoff {rules} {
    set_extraction_rules_file -flow $rules
    set_signoff_aim -ports 0
    set_opt_config -keep_port_buffers 1 -area_per_period 20 -close_reachable 1
    set_effort high
}

# Extraction alone does not reach the timer.
proc time_extracted_wires {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
proc hold_routing_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Hold at the fast corner moves by some tens of ps from the global routes to
# the extracted wires, so the routed design gets its own rounds of repair.
proc repair_extracted_wires {rules} {
    repair_routed_timing -rounds 4 -setup_margin 0.0 -hold_margin 0.03 \
        -extract_args [list -ext_model_file $rules]
}

proc wiring_faults {} {
    check_wiring
}
