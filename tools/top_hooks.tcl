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
# Estimates follow the extraction rules. Sign-off times by the libraries'
# tables on one SPEF a corner, with no crosstalk, so the aim adds no share,
# coupling or stack factor to the SDC's own derates. The port budgets are
# fixed times, not shares of the period. Output buffers are kept through
# later repairs. The core is two thirds empty, so repair may spend area
# freely on the paths that miss.
proc aim_at_signoff {rules} {
    set_extraction_rules_file -flow $rules
    set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0
    set_opt_config -keep_port_buffers 1 -area_per_period 20 -close_reachable 1
    set_effort high
}

# The platform's wire script gives the vias from Via1 up a tenth of the
# resistance that the technology LEF states, and extraction takes the via
# layers' values. Sign-off extracts with the LEF's, so they are put back.
proc restore_via_resistance {} {
    global cell_dir
    set channel [open $cell_dir/lef/sg13g2_tech.lef]
    regsub -all -line {#.*$} [read $channel] {} text
    close $channel
    set tech [ord::get_db_tech]
    set restored 0
    foreach {whole name body} [regexp -all -inline {LAYER\s+(\S+)\s+(.*?)END\s+\1\s} $text] {
        if {![regexp {TYPE\s+CUT\s*;} $body] || ![regexp {RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} continue
        [$tech findLayer $name] setResistance $ohms
        incr restored
    }
    if {$restored == 0} { error "no via resistance in $cell_dir/lef/sg13g2_tech.lef" }
}

# Sign-off scales the nominal extraction by 1.12 at slow and 0.88 at fast.
# This extraction read 3.7% more capacitance than sign-off's on the layout
# of run 08 (median over nets above 5 fF), so it takes 1.08 and 0.85. The
# timer gets one SPEF a corner, because extraction alone gives one result
# for all corners. Shorts and opens are the checks' to report, so they do
# not stop the timing.
proc time_extracted_wires {rules} {
    global build_dir
    restore_via_resistance
    extract_parasitics -ext_model_file $rules -allow_connection_faults
    set nominal $build_dir/extracted.spef
    write_spef $nominal
    foreach {corner scale} {slow 1.08 fast 0.85} {
        set scaled $build_dir/extracted_$corner.spef
        set source [open $nominal]
        set target [open $scaled w]
        set found 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $target "*C_UNIT [expr {$value * $scale}] $unit"
                set found 1
                break
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        if {!$found} { error "no C_UNIT in $nominal" }
        read_spef -corner $corner $scaled
        file delete $scaled
    }
    file delete $nominal
}

# ----------------------------------------------------------------------------
# Placement repair
# ----------------------------------------------------------------------------
# Nets of ports under case analysis get their buffer trees too.
proc repair_design_with_held_ports {args} {
    repair_design -case_ports {*}$args
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
proc hold_routing_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Hold at the fast corner moves by some tens of ps from the global routes to
# the extracted wires, so the routed design gets its own rounds of repair.
# Its extraction is nominal at every corner, which sign-off scales by 1.12
# at slow. On the layout of run 11 the repair read 0.28 ns more setup slack
# than sign-off, so it aims 0.35 ns above zero. The paths that miss after
# it cross the die on wires that the router took round crowded channels
# (run 21), so the extra rounds move late nets to faster layers and
# shorten those that go round.
proc repair_extracted_wires {rules} {
    restore_via_resistance
    repair_routed_timing -rounds 4 -more_rounds -all_gains -setup_margin 0.35 -hold_margin 0.03 \
        -extract_args [list -ext_model_file $rules]
}

# Slew and load limits once more after the final stage's diodes, in two
# rounds at most, without moving clocks
proc repair_limits_on_extracted_wires {rules} {
    restore_via_resistance
    repair_routed_timing -rounds 2 -setup_margin 0.35 -hold_margin 0.03 -skip_layers \
        -design_args {-cap_margin 8} -extract_args [list -ext_model_file $rules]
}

proc wiring_faults {} {
    check_wiring
}
