# ============================================================================
# corr_backend.tcl : partition back-end settings and shared procedures
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_root_buffer       sg13g2_buf_16
set cts_buffers           {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size      8
set cts_cluster_diameter  120.0
set cts_buffer_distance   240.0

# Code SRAM clock lead over the registers' mean, in ns
set sram_clock_cell       sg13g2_buf_4
set sram_clock_lead       0.40
set sram_clock_tries      40

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set port_buffer_cell      sg13g2_buf_2
set sram_delay_cell       sg13g2_dlygate4sd3_1
set setup_margin          0.10
set hold_margin           0.10
set shift_hold_margin     0.05
set shift_sdc             constraints/csr_corr.shift.sdc

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each layer that global route leaves to detailed route. Metal2 and
# Metal3 carry the pin access, so most of their tracks are held back.
set layer_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}
set diode_cell            sg13g2_antennanp
set antenna_margin        10
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Design queries
# ----------------------------------------------------------------------------
proc code_sram {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { return $inst }
    }
    error "no code SRAM in the design"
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

# Ports, clock aside, whose net reaches a cell other than a buffer
proc unbuffered_ports {} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach iterm [$net getITerms] {
            if {![is_buffer [$iterm getInst]]} {
                lappend found [$port getName]
                break
            }
        }
    }
    return $found
}

# Register instances on the given clock nets
proc clock_sinks {nets} {
    set sinks {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
                lappend sinks [[$iterm getInst] getName]
            }
        }
    }
    return $sinks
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

# ----------------------------------------------------------------------------
# SRAM input delay cells
# ----------------------------------------------------------------------------
# A pin held by a tie cell has no hold check and gets none.
proc insert_sram_delay_cells {sram cell buses} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inserted {}
    foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^([A-Z_]+)\[(\d+)\]$} $pin -> bus bit] || $bus ni $buses} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set box [$iterm getBBox]
        set x [expr {[$box xCenter] / double($dbu)}]
        set y [expr {[$box yMin] / double($dbu) - 6.0}]
        set name [string map {[ _ ] _} "sram_dly_$pin"]
        set cell_inst [insert_buffer -buffer_cell $cell \
                           -load_pins [get_pins "[$sram getName]/$bus\\\[$bit\\\]"] \
                           -location [list $x $y] -buffer_name $name -net_name ${name}_net]
        lappend inserted [get_full_name $cell_inst]
    }
    return $inserted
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
    set dbu   [$block getDbUnitsPerMicron]
    set count 0
    set area  0.0
    if {![file exists $file]} { return {0 0.0} }
    set channel [open $file]
    foreach name [split [read $channel] \n] {
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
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
    set dbu   [$block getDbUnitsPerMicron]
    set area  0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_fill* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    lassign [hold_cell_figures $build_dir/reports/hold_cells.txt] hold_count hold_area

    set channel [open $build_dir/reports/$stage.rpt w]
    puts $channel [format "wns               %.3f" [sta::worst_slack -max -corner slow]]
    puts $channel [format "tns               %.3f" [sta::total_negative_slack -max -corner slow]]
    puts $channel [format "wns_fast          %.3f" [sta::worst_slack -max -corner fast]]
    puts $channel [format "hold_wns_fast     %.3f" [sta::worst_slack -min -corner fast]]
    puts $channel [format "hold_wns_slow     %.3f" [sta::worst_slack -min -corner slow]]
    puts $channel [format "cells             %d" $cells]
    puts $channel [format "cell_area_um2     %.0f" $area]
    puts $channel [format "utilization       %.3f" [expr {$area / $core_area}]]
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
# Clock figures
# ----------------------------------------------------------------------------
# Register latencies by corner, the delay-line branch apart from the rest,
# and the code SRAM's lead over the registers' mean.
proc report_clock_figures {file sram} {
    set sinks  [::clock_arrival::sinks clk]
    set gate   [[ord::get_db_block] findInst u_line.u_gate.u_icg]
    set gated  [dict create]
    foreach name [clock_sinks [clock_nets_below [[$gate findITerm GCLK] getNet]]] {
        dict set gated $name 1
    }
    set channel [open $file w]
    puts $channel [format "%-6s %-10s %7s %7s %7s %7s" corner branch mean min max spread]
    dict for {corner pins} $sinks {
        set groups [dict create line {} other {}]
        set all {}
        dict for {pin latency} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[[$inst getMaster] isBlock]} continue
            set group [expr {[dict exists $gated [$inst getName]] ? "line" : "other"}]
            dict lappend groups $group $latency
            lappend all $latency
        }
        dict set groups all $all
        foreach group {line other all} {
            set values [dict get $groups $group]
            if {![llength $values]} continue
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $channel [format "%-6s %-10s %7.3f %7.3f %7.3f %7.3f" $corner $group $mean $low $high [expr {$high - $low}]]
        }
        set all_values [dict get $groups all]
        set mean [expr {[tcl::mathop::+ {*}$all_values] / [llength $all_values]}]
        puts $channel [format "%-6s %-10s %7.3f lead %.3f" $corner sram [pin_latency $sram/A_CLK $corner] \
                           [expr {$mean - [pin_latency $sram/A_CLK $corner]}]]
    }
    close $channel
}
