# ============================================================================
# antenna.tcl : guard diodes and antenna diodes on the routed top level
# ============================================================================
# The kit's antenna rule lets a driver or diode protect a gate only from the
# layer whose metal joins them, so that wire on a lower layer between a gate
# and its first hop upwards counts in full against the technology LEF's
# cumulative limit. The router's check counts the same way, but it sees the
# gates and wires behind a macro's pins only by the macro's LEF, and a new
# route can move a gate near the limit over it. The top's final stage
# therefore gives every macro input a guard diode, and then a diode to every
# gate over antenna_share of the limit whose net has the setup slack to
# carry it. The router's own repair command is not used for this, because
# on routed wires it passed gates just under the limit whatever its margin.
#
# Needs diode_cell, min_routing_layer and max_routing_layer from the top's
# settings.

set antenna_share         0.5
set antenna_rounds        3
set guard_reach           40.0
set diode_spots           [dict create]

proc antenna_dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc antenna_um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc antenna_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# A diode of the net within guard_reach of a point
proc diode_near {net x y} {
    global diode_cell guard_reach
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $diode_cell} continue
        lassign [$inst getLocation] dx dy
        if {abs([antenna_um [expr {$dx - $x}]]) + abs([antenna_um [expr {$dy - $y}]]) <= $guard_reach} { return 1 }
    }
    return 0
}

# A diode on a net, put at a point and left to legalization
proc add_guard_diode {net x y} {
    global diode_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_cell]
    set index 0
    while {[$block findInst "guard_diode_$index"] ne "NULL"} { incr index }
    set inst [odb::dbInst_create $block $master "guard_diode_$index"]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    dict set ::diode_spots [$inst getName] [$inst getLocation]
    return [$inst getName]
}

# New diodes that legalization moved more than guard_reach from their
# spots, which no longer protect the gate beside the spot and only load
# the net, are taken out again. Returns the names that stay and the count
# taken out.
proc keep_near_diodes {names} {
    global guard_reach
    set block [ord::get_db_block]
    set kept {}
    set dropped 0
    foreach name $names {
        set inst [$block findInst $name]
        lassign [dict get $::diode_spots $name] sx sy
        lassign [$inst getLocation] x y
        if {abs([antenna_um [expr {$x - $sx}]]) + abs([antenna_um [expr {$y - $sy}]]) > $guard_reach} {
            odb::dbInst_destroy $inst
            incr dropped
        } else {
            lappend kept $name
        }
    }
    return [list $kept $dropped]
}

# A spot just outside the macro's edge nearest to a pin of it
proc outside_pin {iterm} {
    set box [$iterm getBBox]
    set outline [[$iterm getInst] getBBox]
    set x [$box xCenter]
    if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
        set y [expr {[$outline yMin] - [antenna_dbu 8.0]}]
    } else {
        set y [expr {[$outline yMax] + [antenna_dbu 4.0]}]
    }
    return [list $x $y]
}

# A diode goes beside each input pin of an SRAM or a partition, and beside
# each gate that a partition output drives, unless one already stands on
# that net within guard_reach. Clock pins are left out, since their nets
# end on the tree's buffers a few microns away, and so are pins held by a
# tie cell, whose own diffusion protects the short net. The diode goes just
# outside the macro's edge that is nearest to the pin. Returns the new
# diodes' names.
proc guard_diodes {srams partitions} {
    set added {}
    foreach macro [concat $srams $partitions] {
        set is_partition [expr {$macro in $partitions}]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[[$iterm getMTerm] getName] in {clk A_CLK}} continue
            if {[$iterm isInputSignal]} {
                set driver [antenna_driver $net]
                if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
                lassign [outside_pin $iterm] x y
                if {![diode_near $net $x $y]} { lappend added [add_guard_diode $net $x $y] }
            } elseif {$is_partition && [$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                    set gate [[$load getInst] getBBox]
                    if {![diode_near $net [$gate xMax] [$gate yMin]]} {
                        lappend added [add_guard_diode $net [$gate xMax] [$gate yMin]]
                    }
                }
            }
        }
    }
    return $added
}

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
# diodes are legalized with every other cell locked, those moved away from
# their gates are taken out, and the router joins the rest to the wires
# that stand. Returns the diodes added, the gates left for their slack and
# those left for want of room.
proc diodes_at_gates {gates min_slack drc_report} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set added {}
    set skipped 0
    foreach gate $gates {
        lassign $gate inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} { error "antenna report names $inst_name/$pin_name on $net_name" }
        set driver [antenna_driver $net]
        if {$driver ne "NULL"} {
            set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $min_slack} {
                incr skipped
                continue
            }
        }
        if {[[$inst getMaster] isBlock]} {
            lassign [outside_pin [$inst findITerm $pin_name]] x y
        } else {
            set box [$inst getBBox]
            set x [$box xMax]
            set y [$box yMin]
        }
        lappend added [add_guard_diode $net $x $y]
    }
    global_connect
    place_new_cells $added
    lassign [keep_near_diodes $added] added dropped
    global_route -end_incremental
    if {[llength $added]} { routed_detail $drc_report }
    return [list [llength $added] $skipped $dropped]
}

# New cells legalized with every other cell locked, which keeps its status
proc place_new_cells {names} {
    if {![llength $names]} return
    set block [ord::get_db_block]
    set free [dict create]
    foreach name $names { dict set free $name 1 }
    set held {}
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
}

# Guard diodes, then a diode beside each gate over the share whose net has
# min_slack (diodes_at_gates), on a routed design ahead of fill, for at most
# antenna_rounds rounds. Returns the guard diodes' count, the count of
# those taken out for want of room near their pins, the gates over the
# share before each round, the count of the gates still over the share, and
# the highest ratio of any gate.
proc repair_routed_antennas {srams partitions report_prefix min_slack} {
    global antenna_share antenna_rounds
    global_route -start_incremental
    set guards [guard_diodes $srams $partitions]
    global_connect
    place_new_cells $guards
    lassign [keep_near_diodes $guards] guards dropped_guards
    global_route -end_incremental
    if {[llength $guards]} { routed_detail ${report_prefix}_guard_drc.rpt }
    puts "[llength $guards] guard diodes, $dropped_guards without room near their pins"

    set rounds {}
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        lassign [unprotected_gates ${report_prefix}_antenna_round.rpt] limit gates
        lappend rounds [llength $gates]
        if {![llength $gates]} break
        lassign [diodes_at_gates $gates $min_slack ${report_prefix}_antenna_drc.rpt] added skipped dropped
        puts "antenna round $round: [llength $gates] gates over the share, $added diodes,\
              $skipped left for slack, $dropped without room near the gate"
        if {$added == 0} break
    }

    lassign [unprotected_gates ${report_prefix}_antenna_share.rpt] limit gates highest
    puts [format "after the diodes: %d gates over %.0f, highest %.1f" [llength $gates] \
              [expr {$antenna_share * $limit}] $highest]
    return [list [llength $guards] $dropped_guards $rounds [llength $gates] $highest]
}
