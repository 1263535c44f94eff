# ============================================================================
# guard_diodes.tcl : antenna diodes beside the pins of hardened blocks
# ============================================================================

set level        $::env(CHECK_LEVEL)
set name         "guard_diodes $level"
set diode_master sg13g2_antennanp

proc fail {detail} {
    puts "FAIL  $::name: $detail"
    exit 1
}

if {![info exists ::env(GUARD_REACH)] || ![string is double -strict $::env(GUARD_REACH)] || $::env(GUARD_REACH) <= 0} {
    fail "no reach given (GUARD_REACH)"
}
set reach $::env(GUARD_REACH)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# CHECK_LEFS names the macro LEFs in place of the level's settings, for a
# small case that holds none of the level's own macros.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(CHECK_LEFS)]} {
    set macro_lefs $::env(CHECK_LEFS)
} else {
    source flow/${level}_config.tcl
    set macro_lefs {}
    foreach sram $sram_masters { lappend macro_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef }
    lappend macro_lefs {*}$block_lefs
}

foreach file [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef {*}$macro_lefs $::env(CHECK_DEF)] {
    if {![file isfile $file]} { fail "missing $file" }
}
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef {*}$macro_lefs] {
    if {[catch {read_lef $lef} message]} { fail "read_lef $lef: $message" }
}
if {[catch {read_def $::env(CHECK_DEF)} message]} { fail "read_def: $message" }

set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $::env(CHECK_DEF)" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------------
# Boxes are lists of xMin yMin xMax yMax in database units. The distance is
# the Manhattan gap between two boxes, zero where they overlap.
proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc gap {first second} {
    lassign $first  ax1 ay1 ax2 ay2
    lassign $second bx1 by1 bx2 by2
    set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
    set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
    expr {($dx + $dy) / $::dbu}
}

# A pin's box, or an empty list for a pin without shapes or on an
# instance that is not placed
proc pin_box {iterm} {
    if {![[$iterm getInst] isPlaced] || ![llength [[$iterm getMTerm] getMPins]]} { return {} }
    box_of [$iterm getBBox]
}

proc cell_box {inst} {
    if {![$inst isPlaced]} { return {} }
    box_of [$inst getBBox]
}

# Boxes of the diodes on a net, kept per net
set diode_boxes [dict create]
proc diodes_of {net} {
    global diode_boxes diode_master
    set key [$net getName]
    if {![dict exists $diode_boxes $key]} {
        set boxes {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $diode_master && [$inst isPlaced]} { lappend boxes [cell_box $inst] }
        }
        dict set diode_boxes $key $boxes
    }
    dict get $diode_boxes $key
}

# Distance from a box to the nearest diode of the net, or an empty string
proc nearest_diode {net box} {
    set nearest ""
    foreach diode [diodes_of $net] {
        set distance [gap $box $diode]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Pins and gates
# ----------------------------------------------------------------------------
set checked   [dict create input 0 gate 0 port 0]
set missed    [dict create input 0 gate 0 port 0]
set tied      0
set tie_gap   0.0
set clocked   0
set far_clock 0
set inside    0

proc judge {kind label net box detail} {
    global checked missed reach
    dict incr checked $kind
    if {![llength $box]} {
        puts "MISS  $label net [$net getName] no box$detail"
        dict incr missed $kind
        return
    }
    set nearest [nearest_diode $net $box]
    if {$nearest ne "" && $nearest <= $reach} return
    set shown [expr {$nearest eq "" ? "none" : [format "%.1f um" $nearest]}]
    puts "MISS  $label net [$net getName] nearest diode $shown$detail"
    dict incr missed $kind
}

set partition_masters {csr_corr}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { fail "no hardened block in $::env(CHECK_DEF)" }

foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin   [[$iterm getMTerm] getName]
        set label "[$macro getName]/$pin"

        # A partition protects its own inputs with diodes beside its
        # ports, which the partition's level checks.
        if {[$iterm isInputSignal] && [[$macro getMaster] getName] in $partition_masters} {
            incr inside
        } elseif {[$iterm isInputSignal]} {
            set driver [driver_of $net]
            set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
            set driver_box  [expr {$driver_inst eq "NULL" ? {} : [cell_box $driver_inst]}]
            set box [pin_box $iterm]

            # A tie cell's own diffusion is the only source on its net, so
            # its pins are exempt whatever the distance, which is reported.
            if {$driver_inst ne "NULL" && [string match sg13g2_tie* [[$driver_inst getMaster] getName]]} {
                incr tied
                if {[llength $box] && [llength $driver_box]} { set tie_gap [expr {max($tie_gap, [gap $box $driver_box])}] }
                continue
            }

            # A clock pin is left to the tree's buffer only when that
            # buffer stands within reach of it.
            if {[$net getSigType] eq "CLOCK" || [string match -nocase *clk* $pin]} {
                if {[llength $box] && [llength $driver_box] && [gap $box $driver_box] <= $reach} {
                    incr clocked
                    continue
                }
                incr far_clock
            }
            judge input $label $net $box ""
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set cell [$load getInst]
                set master [$cell getMaster]
                if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq $diode_master} continue
                judge gate "[$cell getName]/[[$load getMTerm] getName]" $net [cell_box $cell] ", gate of $label"
            }
        }
    }
}

# Input ports of a level that holds no partition, which is itself one
set holds_partition 0
foreach macro $macros {
    if {[[$macro getMaster] getName] in $partition_masters} { set holds_partition 1 }
}
if {!$holds_partition} {
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
        set box [expr {[llength [$port getBPins]] ? [box_of [$port getBBox]] : {}}]
        judge port "port [$port getName]" $net $box ""
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set reach_text [format "%g um" $reach]
set total  [expr {[dict get $checked input] + [dict get $checked gate] + [dict get $checked port]}]
set misses [expr {[dict get $missed input] + [dict get $missed gate] + [dict get $missed port]}]
set parts  [format "%d of %d block inputs, %d of %d gates, %d of %d ports" \
                [dict get $missed input] [dict get $checked input] [dict get $missed gate] [dict get $checked gate] \
                [dict get $missed port] [dict get $checked port]]
puts [format "NOTE  %s: %d pins held by tie cells, exempt, farthest tie %.1f um" $name $tied $tie_gap]
puts "NOTE  $name: $clocked clock pins with their driver within $reach_text, exempt,\
      $far_clock with it farther, checked"
puts "NOTE  $name: $inside partition inputs, protected by the diodes at the partition's ports"
if {$total == 0} { fail "no pin checked at [llength $macros] blocks" }
if {$misses} { fail "$misses of $total pins without a diode within $reach_text ($parts)" }
puts "PASS  $name: $total pins at [llength $macros] blocks, each with a diode within $reach_text"
