# ============================================================================
# top_backend.tcl : top-level back-end settings and shared procedures
# ============================================================================

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------
set htree_buffer          sg13g2_buf_16
set htree_prefix          clk_htree
set htree_layers          Metal5-TopMetal2
set htree_rule            htree_wide

# ----------------------------------------------------------------------------
# Subtrees below the taps
# ----------------------------------------------------------------------------
set cts_root_buffer       sg13g2_buf_16
set cts_buffers           {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size      8
set cts_cluster_diameter  60.0

# The placement estimate reads the top's subtrees about 0.17 ns faster than
# the routed and extracted wires of the same layout, while the partition's
# insertion comes from its routed views. The quarters aim that much below
# the partition's insertion, so that both sets of registers meet. At 0.20
# the top's registers arrived 0.045 ns before the partitions' (run 12).
set subtree_shortfall     0.15

# A clock gate farther than this from the root of its gated tree, in um,
# moves beside it
set gate_root_reach       60.0

# Gated branches moved when this far from their quarter, in ns, to one of
# the nearest nets within this reach, in um
set gate_move_least       0.06
set gate_move_reach       150.0
set gate_move_tries       60

# Leaf buffers of a subtree moved when their registers arrive this far from
# their quarter's mean, in ns, to a net within this reach, in um
set leaf_move_least       0.08
set leaf_move_reach       250.0

# SRAM clock lead over the registers' mean, in ns, on a chain of its own
# in each quarter. The lead aims below the window of 0.3 to 0.5 ns, because
# the routed wires add 0.01 to 0.10 ns more to the registers' subtrees than
# to the SRAM branches (0.36 to 0.50 ns routed for 0.35 aimed, run 12).
set sram_clock_cell       sg13g2_buf_4
set sram_clock_lead       0.31
set sram_lead_tolerance   0.04
set sram_chain_stages     14

# Routed branches whose registers arrive this far from the registers' mean,
# in ns, move to a net within this reach, in um. SRAM branches move along
# their chain where the lead falls outside this aim, in ns.
# A late branch first takes the thick metals on the nets below it that
# span more than this length, in um. A moved branch takes a net with fewer
# loads than this.
set eco_rounds            3
set eco_branch_least      0.14
set eco_branch_reach      300.0
set eco_sram_lead_low     0.32
set eco_sram_lead_high    0.48
set eco_long_span         300.0
set eco_long_layers       TopMetal1-TopMetal2
set eco_max_loads         6

# A quarter whose registers arrive this late on average, in ns, loses a
# stage of its delay chain. Branches are moved only while no more than this
# many are off, since more point to a quarter that is off as a whole.
set eco_quarter_least     0.06
set eco_branch_most       20

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set sram_delay_cell       sg13g2_dlygate4sd3_1
set setup_margin          0.10
set hold_margin           0.10
set limit_margin          20

# Setup slack fell by 0.45 ns from the repaired global routes to the
# extracted wires in run 10, so repair on the global routes aims that much
# above zero, less what the routed rounds recover.
set groute_setup_margin   0.30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Capacity taken off each layer at global route. Metal2 keeps the most room
# for pin access. Channel A runs its buses east to west on Metal3 and
# Metal5, and the only vertical layer over the SRAM rows is TopMetal1, so
# those layers give up little.
set layer_adjustments {
    Metal2    0.45
    Metal3    0.15
    Metal4    0.10
    Metal5    0.05
    TopMetal1 0.00
    TopMetal2 0.00
}
set diode_cell            sg13g2_antennanp
set antenna_margin        10
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Design queries
# ----------------------------------------------------------------------------
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

# Partitions west to east
proc partitions {} {
    lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
        [instances_of csr_corr]
}

proc srams {} {
    global sram_masters
    set found {}
    foreach master $sram_masters { lappend found {*}[instances_of $master] }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc htree_nets {} {
    global htree_prefix
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match ${htree_prefix}_* [$net getName]]} { lappend found $net }
    }
    return $found
}

# Nets of the clock from a net down through buffers, stopping at gates and
# registers
proc clock_nets_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# Clock latency of a pin at one corner, midway between early and late
proc pin_latency {pin corner} {
    set head "(clk ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Slowest slew at a pin over the corners
proc pin_slew {pin} {
    get_property [get_pins $pin] slew_max
}

# Internal clock insertion of the partition from its timing view, at a
# slew at its clk pin, by linear interpolation in the table
proc partition_insertion {liberty {slew 0.0}} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set at [string first {pin("clk")} $text]
    if {$at < 0} { error "no clk pin in $liberty" }
    set at [string first max_clock_tree_path $text $at]
    if {$at < 0} { return 0.0 }
    if {![regexp -start $at {cell_rise\((\w+)\)[^v]*values\("([^"]+)"} $text -> template values]} {
        error "no max_clock_tree_path values in $liberty"
    }
    set values [split $values ,]
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template]
    if {![regexp $pattern $text -> index]} { error "no template $template in $liberty" }
    set index [split $index ,]
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last} {incr i} {
        if {$slew <= [lindex $index [expr {$i + 1}]]} break
    }
    set i [expr {min($i, $last - 1)}]
    lassign [lrange $index $i [expr {$i + 1}]] low high
    lassign [lrange $values $i [expr {$i + 1}]] low_value high_value
    set share [expr {max(0.0, min(1.0, ($slew - $low) / double($high - $low)))}]
    expr {$low_value + $share * ($high_value - $low_value)}
}

proc instance_names {} {
    lmap inst [[ord::get_db_block] getInsts] { $inst getName }
}

proc new_buffers {before} {
    set old [dict create]
    foreach name $before { dict set old $name 1 }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $old [$inst getName]]} continue
        if {[is_buffer $inst]} { lappend found [$inst getName] }
    }
    return $found
}

# Hold repair names its buffers hold<n>. Setup and limit repair in the same
# call add buffers too, which are no hold cells.
proc new_hold_buffers {before} {
    lsearch -all -inline -glob [new_buffers $before] hold*
}

# ----------------------------------------------------------------------------
# SRAM input delay cells
# ----------------------------------------------------------------------------
# A pin held by a tie cell has no hold check and gets none. The macros are
# flipped, so their pins lie on the upper edge and the cell goes above.
proc insert_sram_delay_cells {sram cell buses} {
    set inserted {}
    foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^([A-Z_]+)\[(\d+)\]$} $pin -> bus bit] || $bus ni $buses} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set box [$iterm getBBox]
        set x [um [$box xCenter]]
        set y [expr {[um [$box yMax]] + 14.0}]
        set name [regsub -all {[^A-Za-z0-9]+} "[$sram getName]_dly_$pin" _]
        set cell_inst [insert_buffer -buffer_cell $cell \
                           -load_pins [get_pins "[$sram getName]/$bus\\\[$bit\\\]"] \
                           -location [list $x $y] -buffer_name $name -net_name ${name}_net]
        lappend inserted [get_full_name $cell_inst]
    }
    return $inserted
}

# Congested gcell edges in a report of the global router, none when it
# wrote no report
proc congestion_count {file} {
    if {![file exists $file]} { return 0 }
    set edges 0
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type*" $line]} { incr edges }
    }
    close $channel
    return $edges
}

# Markers in a report of the router's checker
proc count_markers {file} {
    if {![file exists $file]} { error "no marker report $file" }
    set markers 0
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type*" $line]} { incr markers }
    }
    close $channel
    return $markers
}

# ----------------------------------------------------------------------------
# Hold cells of every stage
# ----------------------------------------------------------------------------
# Each stage appends the cells that it added for hold, and the report counts
# those that still stand.
proc note_hold_cells {file names} {
    set channel [open $file a]
    foreach name $names { puts $channel $name }
    close $channel
}

proc hold_cell_figures {file} {
    set block [ord::get_db_block]
    set count 0
    set area  0.0
    if {![file exists $file]} { return {0 0.0} }
    set channel [open $file]
    set seen [dict create]
    foreach name [split [read $channel] \n] {
        if {$name eq "" || [dict exists $seen $name]} continue
        dict set seen $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        incr count
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    close $channel
    list $count $area
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
proc stage_report {stage {extra {}}} {
    global build_dir
    set block [ord::get_db_block]
    set area  0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
    }
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set core [$block getCoreArea]
    set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
    lassign [hold_cell_figures $build_dir/reports/hold_cells.txt] hold_count hold_area

    set channel [open $build_dir/reports/$stage.rpt w]
    puts $channel [format "wns               %.3f" [sta::worst_slack -max -corner slow]]
    puts $channel [format "tns               %.3f" [sta::total_negative_slack -max -corner slow]]
    puts $channel [format "wns_fast          %.3f" [sta::worst_slack -max -corner fast]]
    puts $channel [format "hold_wns_fast     %.3f" [sta::worst_slack -min -corner fast]]
    puts $channel [format "hold_wns_slow     %.3f" [sta::worst_slack -min -corner slow]]
    puts $channel [format "hold_tns_fast     %.3f" [sta::total_negative_slack -min -corner fast]]
    puts $channel [format "cells             %d" $cells]
    puts $channel [format "cell_area_um2     %.0f" $area]
    puts $channel [format "utilization       %.3f" [expr {$area / $free_area}]]
    puts $channel [format "hold_cells        %d" $hold_count]
    puts $channel [format "hold_area_um2     %.0f" $hold_area]
    foreach {key value} $extra {
        puts $channel [format "%-17s %s" $key $value]
    }
    close $channel

    report_checks -corner slow -path_delay max -group_path_count 5 > $build_dir/reports/${stage}_setup.rpt
    report_checks -corner fast -path_delay min -group_path_count 5 > $build_dir/reports/${stage}_hold.rpt
}

# ----------------------------------------------------------------------------
# Clock tree queries
# ----------------------------------------------------------------------------
proc register_latencies {} {
    set found [dict create]
    dict for {pin latency} [dict get [::clock_arrival::sinks clk] slow] {
        dict set found [string map {\\ {}} [get_full_name $pin]] $latency
    }
    return $found
}

# Register clock pins below a net, through buffers and clock gates
proc tree_registers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst] || $master eq "sg13g2_slgcp_1"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[string match sg13g2_sdf* $master]} {
                lappend found [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $found
}

proc mean_of {latencies pins} {
    set values {}
    foreach pin $pins {
        if {[dict exists $latencies $pin]} { lappend values [dict get $latencies $pin] }
    }
    if {![llength $values]} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set latency_of [dict create]
proc net_latency {net} {
    global latency_of
    set name [$net getName]
    if {![dict exists $latency_of $name]} {
        set driver [net_driver $net]
        dict set latency_of $name [pin_latency "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slow]
    }
    dict get $latency_of $name
}

# The net below a tap whose arrival comes nearest a target, among those
# near a point with room for one more load and not yet taken. The delay
# chains and the SRAM branches are not candidates, and neither is any net
# below the moving cell's own output, which would close a loop (run 21).
proc nearest_arrival {tap_net x y target tries reach taken {max_loads 8} {own NULL}} {
    if {$own ne "NULL"} {
        lappend taken {*}[lmap net [clock_nets_below $own] { $net getName }]
    }
    set candidates {}
    foreach net [clock_nets_below $tap_net] {
        if {[llength [$net getITerms]] - 1 >= $max_loads || [$net getName] in $taken} continue
        if {[regexp {^clk_(sram|delay|tap)|_clk(_feed)?$} [$net getName]]} continue
        set box [[[net_driver $net] getInst] getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$distance > $reach} continue
        lappend candidates [list $distance $net]
    }
    set best {}
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$tries - 1}]] {
        set net [lindex $candidate 1]
        set error [expr {abs([net_latency $net] - $target)}]
        if {$best eq {} || $error < [lindex $best 0]} { set best [list $error $net] }
    }
    return [lindex $best 1]
}

# A buffer left driving nothing goes, and so on up the tree. The net that
# is left is returned.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![is_buffer $inst] || [$inst isDoNotTouch]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
    return $net
}

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------
# Arrivals at the partitions' clock pins (the taps' spread), the top's own
# flops, the SRAM clock pins, and the partitions' registers as pin arrival
# plus the insertion that their timing view states at the pin's slew. Clock
# gates are stages of the tree, not registers, and are left out.
proc report_clock_figures {file views} {
    set partition_pins [lmap inst [partitions] { format %s/clk [$inst getName] }]
    set sram_pins      [lmap inst [srams] { format %s/A_CLK [$inst getName] }]
    set sinks [::clock_arrival::sinks clk]

    set channel [open $file w]
    foreach corner {slow fast} {
        set slew [tcl::mathfunc::max {*}[lmap pin $partition_pins { pin_slew $pin }]]
        set insertion [partition_insertion [dict get $views $corner] $slew]
        puts $channel [format "%-6s partition_insertion_ns %.3f" $corner $insertion]
        set taps [lmap pin $partition_pins { pin_latency $pin $corner }]
        set registers {}
        dict for {pin latency} [dict get $sinks $corner] {
            if {[string match sg13g2_sdf* [get_property [$pin instance] ref_name]]} { lappend registers $latency }
        }
        set memories  [lmap pin $sram_pins { pin_latency $pin $corner }]
        set inner     [lmap value $taps { expr {$value + $insertion} }]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set leads [lmap value $memories { expr {$mean - $value} }]
        set all [concat $registers $memories $inner]
        set low  [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        puts $channel [format "%-6s tap_spread_ns          %.3f  (%s)" $corner \
                           [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] \
                           [join [lmap value $taps { format %.3f $value }] " "]]
        puts $channel [format "%-6s register_mean_ns       %.3f" $corner $mean]
        puts $channel [format "%-6s register_spread_ns     %.3f  (%.3f to %.3f)" $corner \
                           [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}] \
                           [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
        puts $channel [format "%-6s sram_lead_ns           %.3f to %.3f" $corner \
                           [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
        puts $channel [format "%-6s partition_register_ns  %.3f to %.3f" $corner \
                           [tcl::mathfunc::min {*}$inner] [tcl::mathfunc::max {*}$inner]]
        puts $channel [format "%-6s insertion_max_ns       %.3f" $corner $high]
        puts $channel [format "%-6s skew_ns                %.3f" $corner [expr {$high - $low}]]
    }
    close $channel
}
