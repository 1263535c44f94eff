# ============================================================================
# corr_cts.tcl : partition clock tree, hold cells and timing repair
# ============================================================================

source flow/corr_config.tcl
source flow/setup.tcl
source flow/corr_backend.tcl
source tools/corr_hooks.tcl

read_db $build_dir/3_place.odb
read_sdc $::env(FLOW_SDC)
set_wire_values

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sram  [code_sram]

# ----------------------------------------------------------------------------
# Code SRAM clock off the tree
# ----------------------------------------------------------------------------
# The tree builder would balance the SRAM against the registers. It is taken
# off here and hung on an early branch once the tree stands.
set sram_clock_pin [$sram findITerm A_CLK]
set clock_net      [$sram_clock_pin getNet]
$sram_clock_pin disconnect

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters are
# at most 8 sinks.
clock_tree_synthesis \
    -root_buf                 $cts_root_buffer \
    -buf_list                 $cts_buffers \
    -sink_clustering_size     $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    {*}$cts_tool_options

# ----------------------------------------------------------------------------
# Code SRAM on an early branch
# ----------------------------------------------------------------------------
# A buffer beside the SRAM clock pin is driven from the tree net whose
# arrival puts the pin nearest the target ahead of the registers' mean.
set pin_box   [$sram_clock_pin getBBox]
set pin_x     [expr {[$pin_box xCenter] / double($dbu)}]
set pin_y     [expr {[$pin_box yMin] / double($dbu) - 4.0}]
set sram_clock_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_cell] sram_clock_buf]
$sram_clock_buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
$sram_clock_buffer setPlacementStatus PLACED
set sram_clock_net [odb::dbNet_create $block sram_clock]
$sram_clock_net setSigType CLOCK
[$sram_clock_buffer findITerm X] connect $sram_clock_net
$sram_clock_pin connect $sram_clock_net
global_connect

set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]

set candidates {}
foreach net [clock_nets_below $clock_net] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    } else {
        set box [[$driver getInst] getBBox]
    }
    set distance [expr {abs([$box xCenter] / double($dbu) - $pin_x) + abs([$box yCenter] / double($dbu) - $pin_y)}]
    lappend candidates [list $distance $net]
}
set candidates [lrange [lsort -real -index 0 $candidates] 0 $sram_clock_tries]

set best {}
set buffer_input [$sram_clock_buffer findITerm A]
foreach candidate $candidates {
    set net [lindex $candidate 1]
    $buffer_input connect $net
    estimate_parasitics -placement
    set lead [expr {$register_mean - [pin_latency [$sram getName]/A_CLK slow]}]
    set error [expr {abs($lead - $sram_clock_lead)}]
    if {$best eq {} || $error < [lindex $best 0]} {
        set best [list $error $net $lead]
    }
    $buffer_input disconnect
}
$buffer_input connect [lindex $best 1]
puts [format "sram clock on %s, %.3f ns ahead of the registers" [[lindex $best 1] getName] [lindex $best 2]]
set_dont_touch [get_cells sram_clock_buf]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the registers' mean arrival, which exists only
# now.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port meets a buffer, so that the views' pin loads and drives
# do not follow the logic behind them. buffer_ports skips the inputs held by
# case analysis, which get theirs one by one.
keep_port_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach port [unbuffered_ports] {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name port_buf_${port}_ -net_name port_net_${port}_
}

# ----------------------------------------------------------------------------
# SRAM input delay cells
# ----------------------------------------------------------------------------
# One delay cell at every driven address and data pin, which the early SRAM
# clock alone cannot hold. They are kept out of later repair.
set sram_delay_cells [insert_sram_delay_cells $sram $sram_delay_cell {A_ADDR A_DIN}]
set_dont_touch $sram_delay_cells

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

set before_hold [instance_names]
repair_timing -hold -hold_margin $hold_margin

# Scan shift times every input from 0 ns, against 0.05 to 0.1 ns in functional
# mode, so hold is repaired in that mode as well before going back.
read_sdc $shift_sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin $shift_hold_margin
puts [format "shift mode: hold_fast %.3f" [sta::worst_slack -min -corner fast]]
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

detailed_placement
check_placement
file delete $build_dir/reports/hold_cells.txt
note_hold_cells $build_dir/reports/hold_cells.txt [concat $sram_delay_cells [new_buffers $before_hold]]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $build_dir/4_cts.odb

stage_report 4_cts
report_clock_figures $build_dir/reports/4_cts_clock.rpt [$sram getName]
