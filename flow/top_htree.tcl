# ============================================================================
# top_htree.tcl : clk H-tree, subtrees below the taps, SRAM branches
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl
source flow/top_backend.tcl

read_db $build_dir/3_place.odb
read_top_constraints 0

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Highest row below a height that holds x
proc row_below {x y} {
    set best NULL
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $y || [$box xMin] > $x || [$box xMax] < $x} continue
        if {$best eq "NULL" || [$box yMin] > [[$best getBBox] yMin]} { set best $row }
    }
    if {$best eq "NULL"} { error "no row below [um $y] um at x [um $x] um" }
    return $best
}

# A cell centred on x in a row, on the site grid, fixed for later placement
proc place_fixed {name master_name x row} {
    set master [[ord::get_db] findMaster $master_name]
    set site   [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set left [expr {$row_x + round(($x - [$master getWidth] / 2.0 - $row_x) / double($site)) * $site}]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# ----------------------------------------------------------------------------
# Positions from the floorplan
# ----------------------------------------------------------------------------
# Taps sit in the top row of channel A, directly south of each partition's
# clk pin. The root stands at the foot of the trunk channel between u_corr1
# and u_corr2, and the second splits in the channels between u_corr0 and
# u_corr1 and between u_corr2 and u_corr3, all in the same row, so that
# every arm from the root to a tap has the same length and layers.
set corr [partitions]
if {[llength $corr] != 4} { error "expected 4 partitions, found [llength $corr]" }

set tap_x {}
foreach inst $corr {
    lappend tap_x [[[$inst findITerm clk] getBBox] xCenter]
}
set band_bottom [[[lindex $corr 0] getBBox] yMin]
proc channel_centre {west east} {
    expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}
}
set root_x  [channel_centre [lindex $corr 1] [lindex $corr 2]]
set west_x  [channel_centre [lindex $corr 0] [lindex $corr 1]]
set east_x  [channel_centre [lindex $corr 2] [lindex $corr 3]]
set tree_row [row_below $root_x $band_bottom]

# ----------------------------------------------------------------------------
# H-tree buffers and nets
# ----------------------------------------------------------------------------
# The north margin has no rows over the partition band, so the root buffer
# stands at the foot of the trunk and the trunk is the clock port's own
# net, routed on TopMetal1 down the channel.
set root       [place_fixed ${htree_prefix}_root_buf $htree_buffer $root_x $tree_row]
set split_west [place_fixed ${htree_prefix}_west_buf $htree_buffer $west_x $tree_row]
set split_east [place_fixed ${htree_prefix}_east_buf $htree_buffer $east_x $tree_row]
set taps {}
foreach x $tap_x index {0 1 2 3} {
    lappend taps [place_fixed ${htree_prefix}_tap${index}_buf $htree_buffer $x $tree_row]
}

set port_net [[$block findBTerm clk] getNet]
set sinks [$port_net getITerms]
[$root findITerm A] connect $port_net

set root_net [clock_net ${htree_prefix}_root]
[$root findITerm X] connect $root_net
[$split_west findITerm A] connect $root_net
[$split_east findITerm A] connect $root_net

set west_net [clock_net ${htree_prefix}_west]
[$split_west findITerm X] connect $west_net
set east_net [clock_net ${htree_prefix}_east]
[$split_east findITerm X] connect $east_net
foreach tap $taps index {0 1 2 3} {
    [$tap findITerm A] connect [expr {$index < 2 ? $west_net : $east_net}]
}

set tap_nets {}
foreach tap $taps index {0 1 2 3} {
    set net [clock_net clk_tap$index]
    [$tap findITerm X] connect $net
    lappend tap_nets $net
}

# ----------------------------------------------------------------------------
# Sinks onto the taps
# ----------------------------------------------------------------------------
# Each partition hangs on its own tap. The top's registers and clock gates
# go to the tap nearest in x, which makes four quarters of the die. The
# SRAM clock pins come off for now and go onto early branches below.
set sram_clock_pins {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    $iterm disconnect
    if {[$master getName] eq "csr_corr"} {
        $iterm connect [lindex $tap_nets [lsearch -exact $corr $inst]]
        continue
    }
    if {[$master isBlock]} {
        lappend sram_clock_pins $iterm
        continue
    }
    set x [[$inst getBBox] xCenter]
    set nearest 0
    foreach candidate $tap_x index {0 1 2 3} {
        if {abs($candidate - $x) < abs([lindex $tap_x $nearest] - $x)} { set nearest $index }
    }
    $iterm connect [lindex $tap_nets $nearest]
}
global_connect

# ----------------------------------------------------------------------------
# Wires of the H-tree
# ----------------------------------------------------------------------------
# Double width and spacing on Metal5 and the thick metals, where the channels
# leave room for it.
create_ndr -name $htree_rule -width *2 -spacing *2
set htree_net_names [concat clk [lmap net [htree_nets] { $net getName }]]
foreach name $htree_net_names {
    assign_ndr -ndr $htree_rule -net $name
}
hold_routing_layers $htree_layers [get_nets $htree_net_names]

foreach inst [concat $root $split_west $split_east $taps] {
    $inst setDoNotTouch 1
}
foreach net [htree_nets] {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Subtrees
# ----------------------------------------------------------------------------
# A subtree on every tap net, on each gated net behind the top's clock gates,
# and an ordinary tree on ring_clk in the west column. The partitions' and
# SRAMs' clock pins are taken off first, because the tree builder would put
# them behind its own buffers.
set partition_clock_pins {}
foreach inst $corr net $tap_nets {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend partition_clock_pins [list $iterm $net]
}

# The gated nets are built first. The trees above them are built next and
# then count the delay behind each gate, so that a gated register and one
# beside its gate arrive together.
set gated_nets {}
foreach gate [instances_of sg13g2_slgcp_1] {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend gated_nets [$gated getName] }
}
set cts_options [list \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffers \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$cts_tool_options]
clock_tree_synthesis -clk_nets $gated_nets {*}$cts_options
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets { $net getName }] ring_clk] {*}$cts_options

# Each partition's clk pin hangs on its tap directly.
foreach pair $partition_clock_pins {
    lassign $pair iterm net
    $iterm connect $net
}

set ::clock_tree_built 1
set insertion [partition_insertion [dict get $block_views slow]]

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# Where a gated branch still arrives apart from the rest of its quarter,
# the gate's clock pin moves to a nearby net of its subtree that makes up
# the difference. Small differences are left, since every move lengthens a
# clock net.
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

# The net below a tap whose arrival plus an offset comes nearest a target,
# among those near a point with room for one more load
proc nearest_arrival {tap_net x y target offset tries {reach 1e12}} {
    set candidates {}
    foreach net [clock_nets_below $tap_net] {
        if {[llength [$net getITerms]] - 1 >= 8} continue
        set box [[[net_driver $net] getInst] getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$distance > $reach} continue
        lappend candidates [list $distance $net]
    }
    set best {}
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$tries - 1}]] {
        set net [lindex $candidate 1]
        set error [expr {abs([net_latency $net] + $offset - $target)}]
        if {$best eq {} || $error < [lindex $best 0]} { set best [list $error $net] }
    }
    return [lindex $best 1]
}

# A buffer left driving nothing goes, and so on up the tree.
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
}

estimate_parasitics -placement
set latencies [register_latencies]
foreach tap_net $tap_nets {
    set quarter [tree_registers $tap_net]
    foreach gate [instances_of sg13g2_slgcp_1] {
        set clock_pin [$gate findITerm CLK]
        if {[lsearch -exact [clock_nets_below $tap_net] [$clock_pin getNet]] < 0} continue
        set gated [tree_registers [[$gate findITerm GCLK] getNet]]
        set others [lmap pin $quarter { if {$pin in $gated} continue; set pin }]
        set late [expr {[mean_of $latencies $gated] - [mean_of $latencies $others]}]
        if {abs($late) < $gate_move_least} continue
        set old_net [$clock_pin getNet]
        set box [$gate getBBox]
        set net [nearest_arrival $tap_net [$box xCenter] [$box yCenter] [expr {[net_latency $old_net] - $late}] 0.0 \
                     $sram_clock_tries [dbu $gate_move_reach]]
        if {$net eq "" || $net eq $old_net} continue
        $clock_pin disconnect
        $clock_pin connect $net
        remove_unloaded $old_net
        puts [format "gate %s moves %.3f ns up to %s" [$gate getName] $late [$net getName]]
    }
}

# ----------------------------------------------------------------------------
# Quarters against the partitions
# ----------------------------------------------------------------------------
# Every quarter's registers are brought to the same delay after their tap,
# at least the partition's insertion, by a chain of buffers between the tap
# and the root of its subtree.
proc quarter_delays {} {
    global taps tap_nets
    estimate_parasitics -placement
    set latencies [register_latencies]
    lmap tap $taps tap_net $tap_nets {
        expr {[mean_of $latencies [tree_registers $tap_net]] - [pin_latency [$tap getName]/X slow]}
    }
}

set latency_of [dict create]
set quarter_delay [quarter_delays]
set unpadded $quarter_delay
set target [tcl::mathfunc::max $insertion {*}$quarter_delay]
puts [format "quarters %s ns after their taps, target %.3f ns" [join [lmap value $quarter_delay { format %.3f $value }] " "] $target]

# The chain grows in rounds, each measured, since a stage's delay depends
# on the load that it ends up driving.
set chain_step 0.10
set stages {0 0 0 0}
for {set round 0} {$round < 3} {incr round} {
    set grown 0
    foreach tap $taps tap_net $tap_nets delay $quarter_delay index {0 1 2 3} {
        set more [expr {int(floor(($target - $delay) / $chain_step + 0.3))}]
        if {$more <= 0} continue
        set loads {}
        foreach iterm [$tap_net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "csr_corr"} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        set box [$tap getBBox]
        for {set stage 0} {$stage < $more} {incr stage} {
            set number [lindex $stages $index]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] \
                -location [list [um [$box xCenter]] [expr {[um [$box yMin]] - 4.0 * ($number + 1)}]] \
                -buffer_name clk_delay${index}_$number -net_name clk_delay${index}_${number}_net
            lset stages $index [expr {$number + 1}]
        }
        incr grown
    }
    if {!$grown} break
    set quarter_delay [quarter_delays]
    puts [format "round %d: quarters %s ns after their taps, stages %s" $round \
              [join [lmap value $quarter_delay { format %.3f $value }] " "] $stages]
}

# ----------------------------------------------------------------------------
# SRAM clock branches
# ----------------------------------------------------------------------------
# Each SRAM takes a buffer beside its clock pin, driven from a net of the
# subtree of the tap nearest in x. The net is chosen so that the pin arrives
# the planned lead ahead of the registers' mean.
estimate_parasitics -placement
set latency_of [dict create]
set register_mean [mean_clock_arrival clk slow]
puts [format "registers' mean %.3f ns, partition insertion %.3f ns" $register_mean $insertion]

set branch_delay 0.15
set branches {}
foreach iterm $sram_clock_pins {
    set sram [$iterm getInst]
    set box  [$iterm getBBox]
    set pin_x [$box xCenter]
    set pin_y [$box yMax]
    set nearest 0
    foreach candidate $tap_x index {0 1 2 3} {
        if {abs($candidate - $pin_x) < abs([lindex $tap_x $nearest] - $pin_x)} { set nearest $index }
    }
    set net [nearest_arrival [lindex $tap_nets $nearest] $pin_x $pin_y \
                 [expr {$register_mean - $sram_clock_lead}] $branch_delay $sram_clock_tries]

    set name [regsub -all {[^A-Za-z0-9]+} "[$sram getName]_clk" _]
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_cell] ${name}_buf]
    $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] [expr {$pin_y + [dbu 12.0]}]
    $buffer setPlacementStatus PLACED
    set branch [clock_net $name]
    [$buffer findITerm X] connect $branch
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    lappend branches $buffer
}
global_connect
detailed_placement
check_placement
foreach buffer $branches {
    $buffer setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $build_dir/4_1_htree.odb

estimate_parasitics -placement
report_clock_figures $build_dir/reports/4_1_htree_clock.rpt $block_views
set channel [open $build_dir/reports/4_1_htree_clock.rpt a]
foreach net [concat [lmap name $htree_net_names { $block findNet $name }] $tap_nets] {
    puts $channel [format "net %-18s loads %d" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
}
foreach tap $taps delay $unpadded {
    puts $channel [format "%-6s %-18s %.3f  quarter %.3f before padding" slow [$tap getName] \
                       [pin_latency [$tap getName]/X slow] $delay]
}
close $channel
report_clock_skew -corner slow > $build_dir/reports/4_1_htree_skew.rpt
