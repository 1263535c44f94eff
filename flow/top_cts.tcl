# ============================================================================
# top_cts.tcl : top-level SRAM delay cells and timing repair
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl
source flow/top_backend.tcl

read_db $build_dir/4_1_htree.odb

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the registers' mean arrival, which exists only
# now.
read_top_constraints 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Buffers held in the west column
# ----------------------------------------------------------------------------
# Placement repair puts the buffers of a net driven from the west column
# into that column's group, even where every load lies across the die, and
# they stay at the column's edge. Each is taken out of the group and moved
# to the middle of the pins that it joins, for legalization to settle. The
# clock tree's buffers stay in the groups of their registers.
set block [ord::get_db_block]
set freed 0
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        if {![is_buffer $inst] || [[[$inst findITerm X] getNet] getSigType] eq "CLOCK"} continue
        $group removeInst $inst
        set x 0.0
        set y 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set box [[$other getInst] getBBox]
                set x [expr {$x + [$box xCenter]}]
                set y [expr {$y + [$box yCenter]}]
                incr pins
            }
        }
        if {$pins} {
            $inst setLocation [expr {round($x / $pins)}] [expr {round($y / $pins)}]
        }
        incr freed
    }
}
detailed_placement
puts "$freed buffers taken out of the west column"

# ----------------------------------------------------------------------------
# SRAM input delay cells
# ----------------------------------------------------------------------------
# One delay cell at every driven address and data pin, which the early SRAM
# clock alone cannot hold. They are kept out of later repair.
file delete $build_dir/reports/hold_cells.txt
set sram_delay_cells {}
foreach sram [srams] {
    lappend sram_delay_cells {*}[insert_sram_delay_cells $sram $sram_delay_cell {A_ADDR A_DIN}]
}
set_dont_touch [get_cells $sram_delay_cells]
note_hold_cells $build_dir/reports/hold_cells.txt $sram_delay_cells
puts "[llength $sram_delay_cells] SRAM delay cells"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# An output register that also feeds the next scan flop drives its port
# with no buffer between, which sign-off refuses. Every output gets a
# buffer of its own.
buffer_ports -outputs

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
# Slew and load keep a margin for the routed wires, which come out longer
# than the estimate where the channels are crowded.
estimate_parasitics -placement
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin

set before_hold [instance_names]
repair_timing -hold -hold_margin $hold_margin
note_hold_cells $build_dir/reports/hold_cells.txt [new_buffers $before_hold]
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $build_dir/4_cts.odb

estimate_parasitics -placement
stage_report 4_cts
report_clock_figures $build_dir/reports/4_cts_clock.rpt $block_views
