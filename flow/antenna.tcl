# ============================================================================
# antenna.tcl : guard diodes at the macros and input ports
# ============================================================================
# The kit's antenna rule lets a driver or diode protect a gate only from the
# layer whose metal joins them, so that wire on a lower layer between a gate
# and its first hop upwards counts in full against the technology LEF's
# cumulative limit. The router's check counts the same way, but it sees the
# gates and wires behind a macro's pins only by the macro's LEF, and a new
# route can move a gate near the limit over it. Every SRAM input, every
# input port of a partition and every gate that a macro drives therefore
# gets a guard diode before global route. antenna_routed.tcl adds the
# diodes of the routed layout.
#
# Needs diode_cell from the level's settings.

set guard_reach           40.0
set diode_spots           [dict create]

# The placer keeps cells out of a region unless they join its group, and a
# macro's pin edge faces its bank strip across a halo without rows. A diode
# spot in that halo joins the region within region_reach, a diode beside a
# gate the gate's group.
set region_reach          10.0

# Where a diode finds no free site within guard_reach, cells within
# room_reach of its spot may move aside. The clock tree's cells stay.
set room_reach            20.0

proc antenna_dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc antenna_um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc antenna_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_diode {inst} {
    global diode_cell
    expr {[[$inst getMaster] getName] eq $diode_cell}
}

# A diode of the net within guard_reach of a point
proc diode_near {net x y} {
    global guard_reach
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_diode $inst]} continue
        lassign [$inst getLocation] dx dy
        if {abs([antenna_um [expr {$dx - $x}]]) + abs([antenna_um [expr {$dy - $y}]]) <= $guard_reach} { return 1 }
    }
    return 0
}

# A diode of the net within guard_reach of a gate or of a macro's pin
proc diode_beside {net inst pin_name} {
    if {[[$inst getMaster] isBlock]} {
        lassign [outside_pin [$inst findITerm $pin_name]] x y
    } else {
        lassign [gate_spot $net $inst] x y
    }
    diode_near $net $x $y
}

# A spot on a gate's row at its edge that faces the net's driver, so that
# the diode stands on the way that the net takes anyway
proc gate_spot {net gate} {
    set box [$gate getBBox]
    set x [$box xMax]
    set driver [antenna_driver $net]
    if {$driver ne "NULL"} {
        set toward [[$driver getBBox] xCenter]
        set x [expr {min(max($toward, [$box xMin]), [$box xMax])}]
    }
    list $x [$box yMin]
}

# A driver within guard_reach of a point
proc driver_near {driver x y} {
    global guard_reach
    lassign [[$driver getInst] getLocation] dx dy
    expr {abs([antenna_um [expr {$dx - $x}]]) + abs([antenna_um [expr {$dy - $y}]]) <= $guard_reach}
}

# Group of the region nearest to a point, within region_reach
proc spot_group {x y} {
    global region_reach
    set block [ord::get_db_block]
    set found NULL
    set nearest [antenna_dbu $region_reach]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
            set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
            if {$dx + $dy <= $nearest} {
                set nearest [expr {$dx + $dy}]
                set found [$block findGroup [$region getName]]
            }
        }
    }
    return $found
}

# A diode on a net, put at a point in a group and left to legalization
proc add_guard_diode {net x y group} {
    global diode_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_cell]
    set index 0
    while {[$block findInst "guard_diode_$index"] ne "NULL"} { incr index }
    set inst [odb::dbInst_create $block $master "guard_diode_$index"]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    if {$group ne "NULL"} { $group addInst $inst }
    dict set ::diode_spots [$inst getName] [$inst getLocation]
    return [$inst getName]
}

# Diode beside a gate, in the gate's group
proc add_gate_diode {net gate} {
    lassign [gate_spot $net $gate] x y
    add_guard_diode $net $x $y [$gate getGroup]
}

# Names of new diodes that stand more than guard_reach from their spots
proc far_diodes {names} {
    global guard_reach
    set block [ord::get_db_block]
    set far {}
    foreach name $names {
        lassign [dict get $::diode_spots $name] sx sy
        lassign [[$block findInst $name] getLocation] x y
        if {abs([antenna_um [expr {$x - $sx}]]) + abs([antenna_um [expr {$y - $sy}]]) > $guard_reach} {
            lappend far $name
        }
    }
    return $far
}

# New diodes still far from their spots protect nothing and only load the
# net, so they are taken out again. Returns the names that stay and the
# count taken out.
proc keep_near_diodes {names} {
    set block [ord::get_db_block]
    set far [far_diodes $names]
    foreach name $far {
        odb::dbInst_destroy [$block findInst $name]
    }
    set kept {}
    foreach name $names {
        if {$name ni $far} { lappend kept $name }
    }
    return [list $kept [llength $far]]
}

# Cells that drive the clock, the tree's buffers and clock gates
proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Legalization with only the given cells free, which keeps every other
# cell's status
proc legalize_only {free} {
    set block [ord::get_db_block]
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

# The far diodes go back to their spots, and the movable cells within
# room_reach of a spot are legalized with them.
proc make_room {names} {
    global room_reach
    set block [ord::get_db_block]
    set size [antenna_dbu $room_reach]
    set free [dict create]
    set bins [dict create]
    foreach name $names {
        lassign [dict get $::diode_spots $name] sx sy
        [$block findInst $name] setLocation $sx $sy
        dict set free $name 1
        dict lappend bins "[expr {$sx / $size}],[expr {$sy / $size}]" [list $sx $sy]
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[[$inst getMaster] isBlock] || [on_clock $inst]} continue
        lassign [$inst getLocation] x y
        set bx [expr {$x / $size}]
        set by [expr {$y / $size}]
        set near 0
        foreach ox {-1 0 1} {
            foreach oy {-1 0 1} {
                set key "[expr {$bx + $ox}],[expr {$by + $oy}]"
                if {![dict exists $bins $key]} continue
                foreach spot [dict get $bins $key] {
                    lassign $spot sx sy
                    if {abs($x - $sx) + abs($y - $sy) <= $size} { set near 1 }
                }
            }
        }
        if {$near} {
            dict set free [$inst getName] 1
            incr moved
        }
    }
    legalize_only $free
    return $moved
}

# New diodes legalized with every other cell locked, then those without a
# free site near their spots with their neighbours free, and those still
# far taken out. Returns the names that stay and the count taken out.
proc place_diodes {names} {
    if {![llength $names]} { return [list {} 0] }
    global_connect
    set free [dict create]
    foreach name $names { dict set free $name 1 }
    legalize_only $free
    set far [far_diodes $names]
    if {[llength $far]} {
        set moved [make_room $far]
        puts "[llength $far] diodes without a free site near their spots, $moved cells moved aside"
    }
    keep_near_diodes $names
}

# A diode goes beside each input pin of an SRAM, and beside each gate that
# an SRAM or a partition drives, unless one already stands on that net
# within guard_reach. A partition's inputs have diodes beside its ports,
# inside it. A clock pin whose buffer stands within guard_reach is left
# out, since the buffer protects it, and so is a pin held by a tie cell,
# whose own diffusion protects the net. The diode of a pin goes just outside
# the macro's edge that is nearest to the pin. Returns the new diodes'
# names.
proc guard_diodes {srams partitions} {
    set added {}
    foreach macro [concat $srams $partitions] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal] && $macro in $srams} {
                set driver [antenna_driver $net]
                if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
                lassign [outside_pin $iterm] x y
                if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [driver_near $driver $x $y]} continue
                if {![diode_near $net $x $y]} { lappend added [add_guard_diode $net $x $y [spot_group $x $y]] }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set gate [$load getInst]
                    if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [is_diode $gate]} continue
                    lassign [gate_spot $net $gate] x y
                    if {![diode_near $net $x $y]} { lappend added [add_gate_diode $net $gate] }
                }
            }
        }
    }
    return $added
}

# A diode beside each input port of a hardened level, at the core's edge
# nearest to the port, so that the level protects its own inputs whatever
# the wires outside. Returns the new diodes' names.
proc port_diodes {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set added {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getIoType] ne "INPUT"} continue
        set box [$port getBBox]
        set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
        set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [antenna_dbu 4.0])}]
        if {![diode_near $net $x $y]} { lappend added [add_guard_diode $net $x $y NULL] }
    }
    return $added
}

# A spot just outside the macro's edge nearest to a pin of it
proc outside_pin {iterm} {
    set box [$iterm getBBox]
    set outline [[$iterm getInst] getBBox]
    set gaps [list \
        [expr {[$box yMin] - [$outline yMin]}] south \
        [expr {[$outline yMax] - [$box yMax]}] north \
        [expr {[$box xMin] - [$outline xMin]}] west \
        [expr {[$outline xMax] - [$box xMax]}] east]
    set edge [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
    switch $edge {
        south { list [$box xCenter] [expr {[$outline yMin] - [antenna_dbu 8.0]}] }
        north { list [$box xCenter] [expr {[$outline yMax] + [antenna_dbu 4.0]}] }
        west  { list [expr {[$outline xMin] - [antenna_dbu 8.0]}] [$box yCenter] }
        east  { list [expr {[$outline xMax] + [antenna_dbu 4.0]}] [$box yCenter] }
    }
}

# Guard diodes placed where cells can still move, ahead of global route.
# Returns the count placed and the count without room near their pins.
proc place_guard_diodes {names} {
    lassign [place_diodes $names] kept dropped
    puts "[llength $kept] guard diodes, $dropped without a free site near their pins"
    return [list [llength $kept] $dropped]
}
