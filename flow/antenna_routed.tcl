# ============================================================================
# antenna_routed.tcl : antenna diodes on the routed layout of either level
# ============================================================================
# Sourced after antenna.tcl. The final stage gives a diode to every gate
# over antenna_share of the limit whose net has the setup slack to carry
# it, and to the macro pins and gates of cells added since global route.
# The router's own repair command is kept for the violations that its check
# finds, because on routed wires it passed gates just under the limit
# whatever its margin.
#
# Needs antenna_margin, min_routing_layer and max_routing_layer from the
# level's settings.

set antenna_share         0.5
set antenna_rounds        3

# A diode adds 1.1 fF and a short stub to its net, under 0.02 ns on the
# weakest driver at the slow corner. Clock nets take theirs whatever the
# slack, since their drivers are strong and the tree is already balanced.
set antenna_min_slack     0.1

proc routed_detail {drc_report} {
    global min_routing_layer max_routing_layer
    detailed_route \
        -output_drc $drc_report \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer \
        -droute_end_iter 64 \
        -or_seed 1
}

# Gates over antenna_share of the limit. The router's check writes, for
# every pin and layer, the cumulative ratio and the ratio that the layer
# allows, which is the technology LEF's limit where no driver or diode is
# joined by that layer's metal, and far higher where one is. Returns the
# limit; for each gate over the share its instance, pin and net, the ratio
# and the layer; and the highest ratio of any gate on a layer without a
# joined driver or diode.
proc unprotected_gates {report} {
    global antenna_share
    check_antennas -verbose -report_file $report
    set channel [open $report]
    set limit 0.0
    set records {}
    set net ""
    set pin ""
    set layer ""
    set cumulative ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net $name
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> name]} {
            set layer $name
            set cumulative ""
        } elseif {[regexp {^\s+Cumulative area ratio:\s+(\S+)} $line -> value]} {
            set cumulative $value
        } elseif {[regexp {^\s+Required ratio:\s+(\S+)\s+\(Cumulative area\)} $line -> allowed]
                  && $cumulative ne "" && [string match *Metal* $layer]} {
            # The smallest ratio that a metal allows is the limit without a
            # diode.
            if {$limit == 0.0 || $allowed < $limit} { set limit $allowed }
            if {$cumulative > 10.0} { lappend records [list $pin $net $cumulative $allowed $layer] }
            set cumulative ""
        }
    }
    close $channel
    if {$limit == 0.0} { error "no cumulative limit in $report" }
    set worst [dict create]
    set highest 0.0
    foreach record $records {
        lassign $record pin net cumulative allowed layer
        if {$allowed > $limit} continue
        set highest [expr {max($highest, $cumulative)}]
        if {$cumulative <= $antenna_share * $limit} continue
        if {[dict exists $worst $pin] && [lindex [dict get $worst $pin] 3] >= $cumulative} continue
        set slash [string last / $pin]
        dict set worst $pin [list [string range $pin 0 [expr {$slash - 1}]] \
                                 [string range $pin [expr {$slash + 1}] end] $net $cumulative $layer]
    }
    return [list $limit [dict values $worst] $highest]
}

# Diodes beside the gates over the share, on nets whose driver has at least
# min_slack of setup slack, since each diode adds to the net's load. The
# router joins them to the wires that stand. A gate that stays over the
# share with a diode beside it has the diode joined above the layer, and a
# second one would join the same way. Returns the diodes added, the gates
# left for their slack, the gates with a diode beside them and the count
# left for want of room.
proc diodes_at_gates {gates min_slack drc_report} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set added {}
    set skipped {}
    set joined {}
    foreach gate $gates {
        lassign $gate inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} { error "antenna report names $inst_name/$pin_name on $net_name" }
        if {[diode_beside $net $inst $pin_name]} {
            lappend joined $gate
            continue
        }
        set driver [antenna_driver $net]
        if {$driver ne "NULL" && [$net getSigType] ne "CLOCK"} {
            set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $min_slack} {
                lappend skipped $gate
                continue
            }
        }
        if {[[$inst getMaster] isBlock]} {
            lassign [outside_pin [$inst findITerm $pin_name]] x y
            lappend added [add_guard_diode $net $x $y [spot_group $x $y]]
        } else {
            lappend added [add_gate_diode $net $inst]
        }
    }
    lassign [place_diodes $added] added dropped
    global_route -end_incremental
    if {[llength $added]} { routed_detail $drc_report }
    return [list [llength $added] $skipped $joined $dropped]
}

# Diodes beside the SRAM clock pins whose buffer stands beyond guard_reach
# of the pin itself, box to box. The guard diodes of global route judge the
# buffer's distance from the diode's spot, a few microns out from the pin.
# Returns the new diodes' names.
proc clock_pin_diodes {srams} {
    global guard_reach
    set added {}
    foreach macro $srams {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set driver [antenna_driver $net]
            if {$driver ne "NULL"} {
                set pin [$iterm getBBox]
                set cell [[$driver getInst] getBBox]
                set dx [expr {max(0, [$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax])}]
                set dy [expr {max(0, [$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax])}]
                if {[antenna_um [expr {$dx + $dy}]] <= $guard_reach} continue
            }
            lassign [outside_pin $iterm] x y
            if {![diode_near $net $x $y]} { lappend added [add_guard_diode $net $x $y [spot_group $x $y]] }
        }
    }
    return $added
}

# Violations that the router's own check finds get its repair, whatever
# the net's slack. Returns the count of nets that it found.
proc repair_router_antennas {drc_report} {
    global diode_cell antenna_margin
    set violations [check_antennas]
    if {$violations > 0} {
        unset_dont_use $diode_cell
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        set_dont_use $diode_cell
        routed_detail $drc_report
    }
    return $violations
}

# Gates still over the share, each written with its ratio and the reason
# that it has no diode of its own. Returns their count and the highest
# ratio of any gate.
proc gates_left {report_prefix min_slack} {
    global antenna_share
    set block [ord::get_db_block]
    lassign [unprotected_gates ${report_prefix}_antenna_share.rpt] limit gates highest
    set channel [open ${report_prefix}_antenna_left.txt w]
    puts $channel [format "%-40s %-8s %-24s %8s %-10s %s" instance pin net ratio layer reason]
    foreach gate $gates {
        lassign $gate inst_name pin_name net_name ratio layer
        set inst [$block findInst $inst_name]
        set net [$block findNet $net_name]
        set driver [antenna_driver $net]
        set slack ""
        if {$driver ne "NULL" && [$net getSigType] ne "CLOCK"} {
            set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
        }
        if {[diode_beside $net $inst $pin_name]} {
            set reason "diode joined above"
        } elseif {$slack ne "" && $slack ne "INF" && $slack < $min_slack} {
            set reason slack
        } else {
            set reason room
        }
        puts $channel [format "%-40s %-8s %-24s %8.1f %-10s %s" $inst_name $pin_name $net_name $ratio $layer $reason]
    }
    close $channel
    puts [format "gates left: %d over %.0f, highest %.1f" [llength $gates] [expr {$antenna_share * $limit}] $highest]
    return [list [llength $gates] $highest]
}

# Guard diodes on cells added since global route, then a diode beside each
# gate over the share whose net has min_slack (diodes_at_gates), for at
# most antenna_rounds rounds, and the router's repair, on a routed design
# ahead of fill. Each gate left over the share is written to a list with
# its ratio and the reason. Returns the guard diodes' count, the count of
# those without room near their pins, the gates over the share before each
# round, the count of the gates still over the share, the highest ratio of
# any gate and the count of nets that the router's check found.
proc repair_routed_antennas {srams partitions report_prefix min_slack} {
    global antenna_share antenna_rounds
    global_route -start_incremental
    set guards [concat [guard_diodes $srams $partitions] [clock_pin_diodes $srams]]
    lassign [place_diodes $guards] guards dropped_guards
    global_route -end_incremental
    if {[llength $guards]} { routed_detail ${report_prefix}_guard_drc.rpt }
    puts "[llength $guards] guard diodes, $dropped_guards without a free site near their pins"

    set rounds {}
    set skipped {}
    set joined {}
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        lassign [unprotected_gates ${report_prefix}_antenna_round.rpt] limit gates
        lappend rounds [llength $gates]
        if {![llength $gates]} break
        lassign [diodes_at_gates $gates $min_slack ${report_prefix}_antenna_drc.rpt] added skipped joined dropped
        puts "antenna round $round: [llength $gates] gates over the share, $added diodes,\
              [llength $skipped] left for slack, [llength $joined] with a diode beside,\
              $dropped without room near the gate"
        if {$added == 0} break
    }
    set violations [repair_router_antennas ${report_prefix}_antenna_repair_drc.rpt]

    lassign [gates_left $report_prefix $min_slack] left highest
    return [list [llength $guards] $dropped_guards $rounds $left $highest $violations]
}
