# ============================================================================
# top_clock_eco.tcl : clock branch corrections on the routed top level
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl
source flow/top_backend.tcl

# Each round is two sessions. The first extracts the routed wires and writes
# the changes that the arrivals call for. The second applies them and routes
# the changed nets, in a session that never extracts, because extraction
# drops the router's patches and the next router run then reroutes those
# nets as well.
set flow_stage $::env(CLOCK_ECO_STAGE)
set step       $::env(CLOCK_ECO_STEP)
set round      $::env(CLOCK_ECO_ROUND)
set changes    $build_dir/${flow_stage}_round$round.tcl

read_db $::env(CLOCK_ECO_DB)
read_top_constraints 1

set block    [ord::get_db_block]
set tap_nets [lmap index {0 1 2 3} { $block findNet clk_tap$index }]

# Size that a late leaf buffer and its driver take
set eco_strong_buffer sg13g2_buf_16

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# The SRAM branches' and the chains' cells are held, so each change lifts
# the hold on its own cell only.
proc reconnect {inst_name term net_name} {
    set block [ord::get_db_block]
    set inst  [$block findInst $inst_name]
    set held  [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $term]
    lappend ::touched [[$iterm getNet] getName] $net_name
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    $inst setDoNotTouch $held
}

proc resize_stage {inst_name master} {
    set block [ord::get_db_block]
    set inst  [$block findInst $inst_name]
    $inst swapMaster [[ord::get_db] findMaster $master]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend ::touched [[$iterm getNet] getName]
        }
    }
}

proc drop_stage {inst_name} {
    set block  [ord::get_db_block]
    set stage  [$block findInst $inst_name]
    set input  [[$stage findITerm A] getNet]
    set output [[$stage findITerm X] getNet]
    foreach load [$output getITerms] {
        if {![$load isInputSignal]} continue
        $load disconnect
        $load connect $input
    }
    lappend ::touched [$input getName]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
}

proc thick_metal {net_names} {
    global eco_long_layers
    hold_routing_layers $eco_long_layers [get_nets $net_names]
    lappend ::touched {*}$net_names
}

if {$step eq "apply"} {
    set touched {}
    global_route -start_incremental
    source $changes

    # A buffer that a move left without loads goes, and every changed net
    # is routed again.
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set left [remove_unloaded $net]
        if {$left ne "NULL"} { lappend touched [$left getName] }
    }
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route \
        -output_drc $build_dir/reports/${flow_stage}_drc.rpt \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer \
        -droute_end_iter 64 \
        -or_seed 1
    write_db $build_dir/$flow_stage.odb
    exit
}

# ----------------------------------------------------------------------------
# Arrivals on the extracted wires
# ----------------------------------------------------------------------------
time_extracted_wires $rcx_rules
set registers [concat {*}[lmap net $tap_nets { tree_registers $net }]]
set latencies [register_latencies]
set register_mean [mean_of $latencies $registers]
set latency_of [dict create]
report_clock_figures $build_dir/reports/${flow_stage}_round$round.rpt $block_views

set channel [open $changes w]

# A quarter whose registers arrive late as a whole loses the chain stage
# next to its tap, which the H-tree stage added for balance.
set quarter_moves 0
foreach tap_net $tap_nets index {0 1 2 3} {
    set late [expr {[mean_of $latencies [tree_registers $tap_net]] - $register_mean}]
    puts [format "round %s: quarter %d %+.3f ns from the mean" $round $index $late]
    if {$late < $eco_quarter_least} continue
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isInputSignal] && [string match clk_delay${index}_* [[$iterm getInst] getName]]} {
            puts $channel [list drop_stage [[$iterm getInst] getName]]
            incr quarter_moves
        }
    }
}

# Gates and leaf buffers whose registers arrive far from the mean
proc branch_offsets {latencies mean} {
    global tap_nets
    set found {}
    foreach tap_net $tap_nets {
        foreach net [clock_nets_below $tap_net] {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                    set below [tree_registers [[$inst findITerm GCLK] getNet]]
                } elseif {[is_buffer $inst] && ![$inst isDoNotTouch]} {
                    set below {}
                    foreach load [[[$inst findITerm X] getNet] getITerms] {
                        if {[$load isInputSignal] && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                            lappend below [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                        }
                    }
                } else {
                    continue
                }
                if {![llength $below]} continue
                set late [expr {[mean_of $latencies $below] - $mean}]
                if {abs($late) >= $::eco_branch_least} { lappend found [list $iterm $tap_net $late] }
            }
        }
    }
    return $found
}

# Nets of the tree below a branch whose pins span more than a length. The
# nets above it are shared with other branches and stay as they are.
proc long_nets_of {inst span} {
    set output [expr {[is_buffer $inst] ? "X" : "GCLK"}]
    set found {}
    foreach net [clock_nets_below [[$inst findITerm $output] getNet]] {
        set box [$net getTermBBox]
        if {[um [expr {[$box dx] + [$box dy]}]] > $span} { lappend found [$net getName] }
    }
    return $found
}

# Late branches first take thick metal on the long nets below them, in the
# first round. A branch that is still off, or an early one, moves to a net of
# its tree that makes up half the difference, because a move shifted its
# registers by about twice the difference of the two nets' drivers. Branches
# wait while a quarter moves, and while more are off than a few, which
# points to a quarter that is off as a whole.
set offsets [branch_offsets $latencies $register_mean]
if {$quarter_moves || [llength $offsets] > $eco_branch_most} {
    puts "round $round: [llength $offsets] branches off, left for the next round"
    set offsets {}
}
set taken {}
foreach entry [lsort -real -decreasing -index 2 $offsets] {
    lassign $entry iterm tap_net late
    set inst [$iterm getInst]
    if {$late > 0 && $round == 0} {
        set nets [long_nets_of $inst $eco_long_span]
        if {[llength $nets]} {
            puts $channel [list thick_metal $nets]
            puts [format "round %s: branch %s %+.3f ns, thick metal on %s" $round [$inst getName] $late $nets]
            continue
        }
    }
    set old_net [$iterm getNet]

    # A late leaf buffer and the buffer that drives it take the strongest
    # size before any move, because the late branches of run 21 hung on
    # chains of the smallest clock buffers.
    if {$late > 0 && [is_buffer $inst]} {
        set stages [list $inst]
        set driver [net_driver $old_net]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]] && ![[$driver getInst] isDoNotTouch]
            && ![regexp {^clk_(htree|delay|sram)} [[$driver getInst] getName]]} {
            lappend stages [$driver getInst]
        }
        set resized {}
        foreach stage $stages {
            if {[[$stage getMaster] getName] eq $eco_strong_buffer || [$stage getName] in $taken} continue
            puts $channel [list resize_stage [$stage getName] $eco_strong_buffer]
            lappend taken [$stage getName]
            lappend resized [$stage getName]
        }
        if {[llength $resized]} {
            puts [format "round %s: branch %s %+.3f ns, %s to %s" $round [$inst getName] $late \
                      [join $resized ", "] $eco_strong_buffer]
            continue
        }
    }

    set box     [$inst getBBox]
    set own [[$inst findITerm [expr {[is_buffer $inst] ? "X" : "GCLK"}]] getNet]
    set net [nearest_arrival $tap_net [$box xCenter] [$box yCenter] [expr {[net_latency $old_net] - $late / 2.0}] \
                 $gate_move_tries [dbu $eco_branch_reach] $taken $eco_max_loads $own]
    if {$net eq "" || $net eq $old_net} continue
    lappend taken [$net getName]
    puts $channel [list reconnect [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    puts [format "round %s: branch %s %+.3f ns, from %s to %s" $round [$inst getName] $late \
              [$old_net getName] [$net getName]]
}

# Each SRAM's driver moves one stage along its quarter's chain, earlier
# where its clock is late and later where it is early.
foreach sram [srams] {
    set name   [regsub -all {[^A-Za-z0-9]+} "[$sram getName]_clk" _]
    set driver [$block findInst ${name}_drive]
    if {$driver eq "NULL"} { error "no clock driver ${name}_drive for [$sram getName]" }
    if {![regexp {^clk_sram(\d+)_(\d+)_net$} [[[$driver findITerm A] getNet] getName] -> quarter stage]} {
        error "[$driver getName] is not on an SRAM chain"
    }
    set lead [expr {$register_mean - [pin_latency "[$sram getName]/A_CLK" slow]}]
    set step [expr {$lead < $eco_sram_lead_low ? -1 : ($lead > $eco_sram_lead_high ? 1 : 0)}]
    if {!$step} continue
    set net [$block findNet clk_sram${quarter}_[expr {$stage + $step}]_net]
    if {$net eq "NULL"} continue
    puts $channel [list reconnect [$driver getName] A [$net getName]]
    puts [format "round %s: SRAM %s lead %.3f ns, driver from stage %d to %d" $round [$sram getName] $lead \
              $stage [expr {$stage + $step}]]
}
close $channel
