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

# The tree builder and legalization keep every cell outside a group out of
# its region. The leaf buffers of registers held in the west column stood
# at the column's edge, up to 400 um from their registers, which then
# arrived up to 0.27 ns after the rest of the design. The regions are
# therefore taken off while the trees are built and put back after, and the
# new buffers join the groups of their loads.
set regions {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set members [lmap inst [$group getInsts] { $inst getName }]
    lappend regions [list [$group getName] [$region getName] [$region getRegionType] $boxes $members]
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

clock_tree_synthesis -clk_nets $gated_nets {*}$cts_options
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets { $net getName }] ring_clk] {*}$cts_options

foreach entry $regions {
    lassign $entry group_name region_name type boxes members
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType $type
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $group_name]
    foreach name $members {
        $group addInst [$block findInst $name]
    }
}

# A buffer whose loads all lie in one group joins it, from the leaves
# upwards.
set subtree_nets {}
foreach name [concat $gated_nets [lmap net $tap_nets { $net getName }] ring_clk] {
    lappend subtree_nets {*}[clock_nets_below [$block findNet $name]]
}
set grouped {}
for {set level 0} {$level < 16} {incr level} {
    set joined {}
    foreach net $subtree_nets {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![is_buffer $buffer] || [$buffer isDoNotTouch] || [$buffer getGroup] ne "NULL"} continue
        set groups {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set group [[$iterm getInst] getGroup]
            lappend groups [expr {$group eq "NULL" ? "NULL" : [$group getName]}]
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] != 1 || $groups eq "NULL"} continue
        lappend joined [list $buffer $net $groups]
    }
    if {![llength $joined]} break
    foreach entry $joined {
        lassign $entry buffer net group
        [$block findGroup $group] addInst $buffer
    }
    lappend grouped {*}$joined
}
puts "[llength $grouped] subtree buffers joined their loads' groups"

# The root of a gated tree that joined a group is legalized into its
# region, which can lie far from the gate. Such a gate moves beside its
# root, into the same group, so that its weak output drives a short wire.
detailed_placement
set gates_moved 0
foreach gate [instances_of sg13g2_slgcp_1] {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL" || [$gate getGroup] ne "NULL"} continue
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} continue
    set root [lindex $loads 0]
    if {![is_buffer $root] || [$root getGroup] eq "NULL"} continue
    set from [$gate getBBox]
    set to   [$root getBBox]
    if {abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter]) < [dbu $gate_root_reach]} continue
    $gate setLocation [$to xMax] [$to yMin]
    [$root getGroup] addInst $gate
    incr gates_moved
}
detailed_placement
puts "$gates_moved clock gates moved beside the roots of their gated trees"

# Each partition's clk pin hangs on its tap directly.
foreach pair $partition_clock_pins {
    lassign $pair iterm net
    $iterm connect $net
}

set ::clock_tree_built 1
estimate_parasitics -placement
set partition_slew [tcl::mathfunc::max {*}[lmap inst $corr { pin_slew [$inst getName]/clk }]]
set insertion [partition_insertion [dict get $block_views slow] $partition_slew]
set target [expr {$insertion - $subtree_shortfall}]

# ----------------------------------------------------------------------------
# Arrivals below the taps
# ----------------------------------------------------------------------------
proc quarter_delays {} {
    global taps tap_nets
    estimate_parasitics -placement
    set latencies [register_latencies]
    lmap tap $taps tap_net $tap_nets {
        expr {[mean_of $latencies [tree_registers $tap_net]] - [pin_latency [$tap getName]/X slow]}
    }
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# Where a gated branch still arrives apart from the rest of its quarter,
# the gate's clock pin moves to a nearby net of its subtree that makes up
# the difference. A net takes at most one moved gate, and a move that does
# not bring its branch nearer is undone, because the new wire can make the
# branch later still.
proc gate_offsets {latencies} {
    global tap_nets
    set found {}
    foreach tap_net $tap_nets {
        set nets [clock_nets_below $tap_net]
        set quarter_mean [mean_of $latencies [tree_registers $tap_net]]
        foreach gate [instances_of sg13g2_slgcp_1] {
            set clock_net [[$gate findITerm CLK] getNet]
            if {$clock_net eq "NULL" || [lsearch -exact $nets $clock_net] < 0} continue
            set gated [tree_registers [[$gate findITerm GCLK] getNet]]
            if {![llength $gated]} continue
            lappend found [list $gate $tap_net [expr {[mean_of $latencies $gated] - $quarter_mean}]]
        }
    }
    return $found
}

set moves {}
set taken {}
foreach entry [gate_offsets [register_latencies]] {
    lassign $entry gate tap_net late
    if {abs($late) < $gate_move_least} continue
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set box [$gate getBBox]
    set net [nearest_arrival $tap_net [$box xCenter] [$box yCenter] [expr {[net_latency $old_net] - $late}] \
                 $gate_move_tries [dbu $gate_move_reach] $taken]
    if {$net eq "" || $net eq $old_net} continue
    $clock_pin disconnect
    $clock_pin connect $net
    lappend taken [$net getName]
    lappend moves [list $gate $old_net $late]
}

estimate_parasitics -placement
set offsets [dict create]
foreach entry [gate_offsets [register_latencies]] {
    dict set offsets [[lindex $entry 0] getName] [lindex $entry 2]
}
# A net left without loads goes only once every move is settled, because
# two gates can leave one net and only one of them stay moved.
set emptied {}
foreach move $moves {
    lassign $move gate old_net late
    set now [dict get $offsets [$gate getName]]
    if {abs($now) < abs($late) - 0.02} {
        puts [format "gate %s moved, %+.3f ns from its quarter, now %+.3f" [$gate getName] $late $now]
        lappend emptied [$old_net getName]
        continue
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $old_net
    puts [format "gate %s left, %+.3f ns from its quarter, %+.3f moved" [$gate getName] $late $now]
}
foreach name $emptied {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_unloaded $net }
}

# ----------------------------------------------------------------------------
# Late leaf branches
# ----------------------------------------------------------------------------
# A leaf buffer whose registers arrive far from their quarter's mean takes
# its input from a nearby net of the same subtree that makes up the
# difference. Most such branches were those held at the west column's edge.
# A move that does not help is undone, and a move that overshoots is
# corrected in the next of three rounds.
proc leaf_offsets {latencies} {
    global tap_nets
    set found {}
    foreach tap_net $tap_nets {
        set quarter_mean [mean_of $latencies [tree_registers $tap_net]]
        foreach net [clock_nets_below $tap_net] {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [[$driver getInst] isDoNotTouch]} continue
            set registers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                    lappend registers [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                }
            }
            if {![llength $registers]} continue
            lappend found [list [$driver getInst] $tap_net [expr {[mean_of $latencies $registers] - $quarter_mean}]]
        }
    }
    return $found
}

for {set round 0} {$round < 3} {incr round} {
    set latency_of [dict create]
    set leaf_moves {}
    foreach entry [lsort -real -decreasing -index 2 [leaf_offsets [register_latencies]]] {
        lassign $entry leaf tap_net late
        if {abs($late) < $leaf_move_least} continue
        set input [$leaf findITerm A]
        set old_net [$input getNet]
        set own [[$leaf findITerm X] getNet]
        set box [$leaf getBBox]
        set net [nearest_arrival $tap_net [$box xCenter] [$box yCenter] [expr {[net_latency $old_net] - $late}] \
                     $gate_move_tries [dbu $leaf_move_reach] $taken 8 $own]
        if {$net eq "" || $net eq $old_net} continue
        $input disconnect
        $input connect $net
        lappend taken [$net getName]
        lappend leaf_moves [list $leaf $old_net $late]
    }

    estimate_parasitics -placement
    set offsets [dict create]
    foreach entry [leaf_offsets [register_latencies]] {
        dict set offsets [[lindex $entry 0] getName] [lindex $entry 2]
    }
    set kept 0
    set emptied {}
    foreach move $leaf_moves {
        lassign $move leaf old_net late
        set now [expr {[dict exists $offsets [$leaf getName]] ? [dict get $offsets [$leaf getName]] : $late}]
        if {abs($now) < abs($late) - 0.02} {
            incr kept
            lappend emptied [$old_net getName]
            continue
        }
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $old_net
    }
    foreach name $emptied {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} { remove_unloaded $net }
    }
    puts "round $round: leaf branches moved, $kept of [llength $leaf_moves] kept"
}

# ----------------------------------------------------------------------------
# Quarters against the partitions
# ----------------------------------------------------------------------------
# Every quarter's registers are brought to the same delay after their tap by
# a chain of buffers between the tap and the root of its subtree. The delay
# is the partition's insertion at the slew of its clk pin, less what the
# estimate leaves out of the top's subtrees.
set latency_of [dict create]
set quarter_delay [quarter_delays]
set unpadded $quarter_delay
puts [format "quarters %s ns after their taps, partition insertion %.3f ns at %.3f ns slew, target %.3f ns" \
          [join [lmap value $quarter_delay { format %.3f $value }] " "] $insertion $partition_slew $target]

# The chain grows in rounds, each measured, since a stage's delay depends
# on the load that it ends up driving.
set chain_step 0.10
set stages {0 0 0 0}
set chains {{} {} {} {}}
for {set round 0} {$round < 3} {incr round} {
    set grown 0
    foreach tap $taps tap_net $tap_nets delay $quarter_delay index {0 1 2 3} {
        set more [expr {int(floor(($target - $delay) / $chain_step + 0.2))}]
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
            set stage_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] \
                -location [list [um [$box xCenter]] [expr {[um [$box yMin]] - 4.0 * ($number + 1)}]] \
                -buffer_name clk_delay${index}_$number -net_name clk_delay${index}_${number}_net]
            lset chains $index [concat [lindex $chains $index] [list [get_full_name $stage_inst]]]
            lset stages $index [expr {$number + 1}]
        }
        incr grown
    }
    if {!$grown} break
    detailed_placement
    set quarter_delay [quarter_delays]
    puts [format "round %d: quarters %s ns after their taps, stages %s" $round \
              [join [lmap value $quarter_delay { format %.3f $value }] " "] $stages]
}

# What is left of a step is taken up by a weaker cell in the first stage of
# each chain, which drives only the next stage.
set trim_delays [dict create sg13g2_buf_8 $quarter_delay]
foreach master {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
    foreach chain $chains {
        if {[llength $chain]} { replace_cell [lindex $chain 0] $master }
    }
    detailed_placement
    dict set trim_delays $master [quarter_delays]
}
set trim_masters {}
foreach chain $chains index {0 1 2 3} {
    set best sg13g2_buf_8
    dict for {master delays} $trim_delays {
        set error [expr {abs([lindex $delays $index] - $target)}]
        if {$error < abs([lindex [dict get $trim_delays $best] $index] - $target)} { set best $master }
    }
    lappend trim_masters $best
    if {[llength $chain]} { replace_cell [lindex $chain 0] $best }
}
detailed_placement
set quarter_delay [quarter_delays]
puts [format "trimmed: quarters %s ns after their taps, first stages %s" \
          [join [lmap value $quarter_delay { format %.3f $value }] " "] $trim_masters]

# ----------------------------------------------------------------------------
# SRAM clock branches
# ----------------------------------------------------------------------------
# Each quarter's SRAMs take their clock from a chain of their own on the tap
# net, so that no long branch loads the registers' subtree. Each SRAM has a
# driver beside the chain, tapped at the stage that brings its clock pin the
# planned lead ahead of the registers' mean, and a buffer beside its pin.
# The stage is corrected in rounds from the measured arrival, and the
# driver's size takes up what is left of a stage.
estimate_parasitics -placement
set register_mean [mean_of [register_latencies] [concat {*}[lmap net $tap_nets { tree_registers $net }]]]
set sram_target [expr {$register_mean - $sram_clock_lead}]
puts [format "registers' mean %.3f ns, SRAM clock target %.3f ns" $register_mean $sram_target]

set sram_chains {}
foreach tap $taps tap_net $tap_nets index {0 1 2 3} {
    set box [$tap getBBox]
    set input $tap_net
    set chain {}
    for {set stage 0} {$stage < $sram_chain_stages} {incr stage} {
        set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clk_sram${index}_$stage]
        $inst setLocation [expr {[$box xCenter] + [dbu 12.0]}] [expr {[$box yMin] - [dbu [expr {4.0 * ($stage + 1)}]]}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        set input [clock_net clk_sram${index}_${stage}_net]
        [$inst findITerm X] connect $input
        lappend chain $input
    }
    lappend sram_chains $chain
}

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

    set name [regsub -all {[^A-Za-z0-9]+} "[$sram getName]_clk" _]
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_cell] ${name}_buf]
    $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] [expr {$pin_y + [dbu 12.0]}]
    $buffer setPlacementStatus PLACED
    set branch [clock_net $name]
    [$buffer findITerm X] connect $branch
    $iterm connect $branch

    set tap_box [[lindex $taps $nearest] getBBox]
    set driver [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${name}_drive]
    $driver setLocation [expr {[$tap_box xCenter] + [dbu 24.0]}] [expr {[$tap_box yMin] - [dbu 8.0]}]
    $driver setPlacementStatus PLACED
    set feed [clock_net ${name}_feed]
    [$driver findITerm X] connect $feed
    [$buffer findITerm A] connect $feed
    set stage [expr {$sram_chain_stages / 2}]
    [$driver findITerm A] connect [lindex $sram_chains $nearest $stage]
    lappend branches [list $iterm $buffer $driver $nearest $stage]
}
global_connect

# A branch more than a little over half a stage off moves by one stage.
# A smaller miss changes the buffer at the pin by one size, and once that
# has no size left, the driver, whose sizes lie about a stage apart. The
# changes of one branch shift the others a little, so each branch ends in
# the state that measured best.
proc sram_leads {} {
    global branches sram_target sram_clock_lead
    detailed_placement
    estimate_parasitics -placement
    lmap entry $branches {
        set iterm [lindex $entry 0]
        expr {$sram_clock_lead + $sram_target - [pin_latency "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" slow]}
    }
}

proc set_branch {buffer driver quarter stage buffer_master driver_master} {
    global sram_chains
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [lindex $sram_chains $quarter $stage]
    if {[[$buffer getMaster] getName] ne $buffer_master} { replace_cell [$buffer getName] $buffer_master }
    if {[[$driver getMaster] getName] ne $driver_master} { replace_cell [$driver getName] $driver_master }
}

# One size faster (a negative direction) or slower, or empty at the end
proc next_size {sizes master direction} {
    set at [expr {[lsearch -exact $sizes $master] + $direction}]
    if {$at < 0 || $at >= [llength $sizes]} { return "" }
    lindex $sizes $at
}

set driver_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set buffer_masters {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set steps [lmap index {0 1 2 3} {
    expr {([pin_latency clk_sram${index}_[expr {$sram_chain_stages - 1}]/X slow] -
           [pin_latency clk_sram${index}_0/X slow]) / ($sram_chain_stages - 1)}
}]
set best [dict create]
for {set round 0} {$round < 8} {incr round} {
    set leads [sram_leads]
    set misses 0
    set updated {}
    foreach entry $branches lead $leads {
        lassign $entry iterm buffer driver quarter stage
        set late [expr {$sram_clock_lead - $lead}]
        set buffer_master [[$buffer getMaster] getName]
        set driver_master [[$driver getMaster] getName]
        set name [$driver getName]
        if {![dict exists $best $name] || abs($late) < [lindex [dict get $best $name] 0]} {
            dict set best $name [list [expr {abs($late)}] $stage $buffer_master $driver_master]
        }
        if {abs($late) > $sram_lead_tolerance} {
            incr misses
            set direction [expr {$late > 0 ? -1 : 1}]
            if {abs($late) >= 0.6 * [lindex $steps $quarter]} {
                set stage [expr {max(0, min($sram_chain_stages - 1, $stage + $direction))}]
            } elseif {[next_size $buffer_masters $buffer_master $direction] ne ""} {
                set buffer_master [next_size $buffer_masters $buffer_master $direction]
            } elseif {[next_size $driver_masters $driver_master $direction] ne ""} {
                set buffer_master $sram_clock_cell
                set driver_master [next_size $driver_masters $driver_master $direction]
            }
            set_branch $buffer $driver $quarter $stage $buffer_master $driver_master
        }
        lappend updated [list $iterm $buffer $driver $quarter $stage]
    }
    set branches $updated
    puts [format "round %d: SRAM leads %.3f to %.3f ns, %d off by more than %.3f ns" $round \
              [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $misses $sram_lead_tolerance]
    if {!$misses} break
}
if {$misses} {
    set updated {}
    foreach entry $branches {
        lassign $entry iterm buffer driver quarter
        lassign [dict get $best [$driver getName]] error stage buffer_master driver_master
        set_branch $buffer $driver $quarter $stage $buffer_master $driver_master
        lappend updated [list $iterm $buffer $driver $quarter $stage]
    }
    set branches $updated
    set leads [sram_leads]
    puts [format "best states: SRAM leads %.3f to %.3f ns" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# Stages past the last one in use go.
foreach chain $sram_chains {
    foreach net [lreverse $chain] {
        if {[llength [$net getITerms]] > 1} break
        odb::dbInst_destroy [[net_driver $net] getInst]
        odb::dbNet_destroy $net
    }
}

global_connect
detailed_placement
check_placement
foreach inst [$block getInsts] {
    if {[regexp {^clk_sram[0-9]+_[0-9]+$|_clk_(buf|drive)$} [$inst getName]]} { $inst setDoNotTouch 1 }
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
