# ============================================================================
# top_timing_eco.tcl : data path repair after the last clock correction
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl
source flow/top_backend.tcl

# Two sessions, as for the clock corrections. The first extracts the routed
# wires, repairs the paths that miss and writes the netlist changes. The
# second applies them to the routed database and routes only the nets that
# they touch, in a session that never extracts, so that the clock nets keep
# their wires and arrivals.
set step    $::env(TIMING_ECO_STEP)
set changes $build_dir/5_5_eco_changes.tcl

read_db $build_dir/5_4_clock.odb
read_top_constraints 1

# Limits and the shift-mode hold bound as in the routed repair
set_max_transition 2.2 [current_design]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {smp_data[*] smp_valid smp_mark rec_ready}]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist state
# ----------------------------------------------------------------------------
# Master, place, group and signal connections of every cell
proc netlist_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
        set group [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins $group]
    }
    return $state
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc add_cell {name master location orient group} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {$group ne ""} { [$block findGroup $group] addInst $inst }
    lappend ::moved $name
}

proc resize_cell {name master} {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
    lappend ::moved $name
}

proc move_cell {name location} {
    [[ord::get_db_block] findInst $name] setLocation {*}$location
    lappend ::moved $name
}

# The repair may buffer the net in front of an SRAM's dont_touch delay
# cell, which moves that cell's input to the new net. The database refuses
# to reconnect a dont_touch cell, so the mark is lifted for the change.
proc connect_pin {name term net_name} {
    set inst [[ord::get_db_block] findInst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $term]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    if {$net_name ne ""} {
        $iterm connect [eco_net $net_name]
        lappend ::touched $net_name
    }
    $inst setDoNotTouch $held
}

proc remove_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend ::touched [[$iterm getNet] getName] }
    }
    odb::dbInst_destroy $inst
}

if {$step eq "apply"} {
    set touched {}
    set moved {}
    global_route -start_incremental
    source $changes
    global_connect

    # Only the new, resized and moved cells are legalized. Every other cell
    # is locked meanwhile and keeps its status after.
    set held {}
    set free [dict create]
    foreach name $moved { dict set free $name 1 }
    foreach inst [$block getInsts] {
        if {[dict exists $free [$inst getName]] || ![$inst isPlaced]} continue
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach entry $held {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    check_placement

    foreach name $moved {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
        }
    }
    set rerouted 0
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts "[llength [lsort -unique $moved]] cells placed, $rerouted nets routed again"
    global_route -end_incremental
    detailed_route \
        -output_drc $build_dir/reports/5_5_eco_drc.rpt \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer \
        -droute_end_iter 64 \
        -or_seed 1
    set markers [count_markers $build_dir/reports/5_5_eco_drc.rpt]

    # Written ahead of extraction, which drops the router's patches.
    write_db $build_dir/5_5_eco.odb

    time_extracted_wires $rcx_rules
    stage_report 5_5_eco [list router_drc $markers]
    report_clock_figures $build_dir/reports/5_5_eco_clock.rpt $block_views
    exit
}

# ----------------------------------------------------------------------------
# Repair on the extracted wires
# ----------------------------------------------------------------------------
# The stage reports scale this extraction by 1.08 at slow, because on the
# median net it reads 3.7% more capacitance than sign-off's, which scales
# by 1.12. On the long nets of the paths that miss, both extractions read
# the same, so 1.08 read them light (a nand3_1 on 94 fF, 0.09 ns fast). The
# repair therefore reads the slow corner at sign-off's own 1.12. Over the
# 308 endpoints within 0.3 ns of a miss on a layout of this stage, that
# reading came at most 0.003 ns above sign-off's (median 0.049 ns below), so
# the repair needs only a small margin.
proc time_at_signoff_scale {rules} {
    global build_dir
    restore_via_resistance
    extract_parasitics -ext_model_file $rules
    set nominal $build_dir/5_5_eco_nominal.spef
    write_spef $nominal
    foreach {corner scale} {slow 1.12 fast 0.85} {
        set scaled $build_dir/5_5_eco_$corner.spef
        set source [open $nominal]
        set target [open $scaled w]
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $target "*C_UNIT [expr {$value * $scale}] $unit"
                break
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        read_spef -corner $corner $scaled
        file delete $scaled
    }
    file delete $nominal
}

# Flat timing across both levels reads the clk output budgets against the
# mean arrival over all registers, the partitions' included, which lies
# 0.14 ns before the top's own, and it reads the paths out of a partition
# 0.06 ns later than the partition's timing view. On scan_out[15] that came
# to 0.24 ns below the flow's reading, so the repair reads the clk outputs
# 0.25 ns tighter than the constraints' budgets of 2.6 and 2.58 ns.
set flat_output_margin 0.25
set_output_delay {*}$main_clock -max [expr {2.6 + $flat_output_margin}] $record_ports
set_output_delay {*}$main_clock -max [expr {2.58 + $flat_output_margin}] $scan_main_outputs

# The repair leaves the clock tree as it stands, because the arrivals have
# just been corrected.
set eco_setup_margin 0.02
set eco_hold_margin  0.03

time_at_signoff_scale $rcx_rules
puts [format "before repair: wns %.3f tns %.3f hold_fast %.3f" [sta::worst_slack -max -corner slow] \
          [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
set before [netlist_state]
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
set before_hold [instance_names]
repair_timing -hold -hold_margin $eco_hold_margin
note_hold_cells $build_dir/reports/hold_cells.txt [new_hold_buffers $before_hold]
puts [format "after repair: wns %.3f tns %.3f hold_fast %.3f" [sta::worst_slack -max -corner slow] \
          [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
set after [netlist_state]

# ----------------------------------------------------------------------------
# Change script
# ----------------------------------------------------------------------------
# New cells first, so that their nets exist when pins move onto them
set channel [open $changes w]
set counts [dict create add_cell 0 resize_cell 0 move_cell 0 connect_pin 0 remove_cell 0]
proc emit {command} {
    global channel counts
    puts $channel $command
    dict incr counts [lindex $command 0]
}
dict for {name entry} $after {
    lassign $entry master location orient pins group
    if {![dict exists $before $name]} {
        emit [list add_cell $name $master $location $orient $group]
        continue
    }
    lassign [dict get $before $name] old_master old_location
    if {$master ne $old_master} { emit [list resize_cell $name $master] }
    if {$location ne $old_location} { emit [list move_cell $name $location] }
}
# The repair must leave the clock nets alone. Any clock pin among the
# changes is counted for the log.
set clock_pins 0
dict for {name entry} $after {
    set pins [lindex $entry 3]
    set old_pins [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 3] : {}}]
    foreach {term net} $pins {
        if {![dict exists $old_pins $term] || [dict get $old_pins $term] ne $net} {
            emit [list connect_pin $name $term $net]
            if {[[$block findNet $net] getSigType] eq "CLOCK"} { incr clock_pins }
        }
    }
    foreach {term net} $old_pins {
        if {![dict exists $pins $term]} { emit [list connect_pin $name $term ""] }
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} { emit [list remove_cell $name] }
}
close $channel
puts "changes: [join [lmap {command count} $counts { format {%s %d} $command $count }] {, }]"
puts "$clock_pins clock pins among the changes"
