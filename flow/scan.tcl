# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Net of a port, made if synthesis left the port unread
# ----------------------------------------------------------------------------
proc port_net {name} {
    set block [ord::get_db_block]
    set port  [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Swap every flop for its scan twin
# ----------------------------------------------------------------------------
# The scan enable goes to every SCE pin. Inferred clock gates come from
# synthesis with their test pin tied low, and get scan_mode instead.
proc scan_swap {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set test_mode   [port_net scan_mode]

    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(dfrbpq?_[12])$} $name -> flop]} continue
        # The twin has two more pins, so the flop is made anew under its name.
        set name  [$inst getName]
        set twin  [odb::dbInst_create $block [$db findMaster sg13g2_s$flop] "${name}_scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
        odb::dbInst_destroy $inst
        $twin rename $name
        [$twin findITerm SCE] connect $scan_enable
        incr swapped
    }

    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set test_pin [$inst findITerm SCE]
        set net [$test_pin getNet]
        if {$net ne "NULL" && $net ne $test_mode} {
            set driver [net_driver $net]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
                $test_pin disconnect
                $test_pin connect $test_mode
                dict set ties [$driver getInst] 1
            }
        }
    }

    foreach tie [dict keys $ties] {
        set net [[$tie findITerm L_LO] getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
    return $swapped
}

# ----------------------------------------------------------------------------
# Clock port behind a flop, through clock gates and buffers
# ----------------------------------------------------------------------------
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Stitch the flops of one clock into chains by location
# ----------------------------------------------------------------------------
# The flops are cut into slices of equal count along the edge that holds the
# scan pins, one slice a chain. Each chain runs away from that edge in the
# first half of its slice and comes back in the second, in bands that
# alternate direction, so that both of its ends lie near the pins. A chain
# never ends on a synchronizer's first stage (meta), since that flop must
# feed its second stage and nothing else.
proc walk_bands {flops across along band forward} {
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop $along] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$forward} { set keys [lreverse $keys] }
    set order {}
    set ascending 1
    foreach key $keys {
        set members [lsort -real -index $across [dict get $rows $key]]
        if {!$ascending} { set members [lreverse $members] }
        foreach flop $members { lappend order [lindex $flop 0] }
        set ascending [expr {!$ascending}]
    }
    return $order
}

proc scan_stitch {clock chains edge {band 20.0}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Index 1 and 2 of a flop are x and y. Slices are cut across the edge.
    if {$edge eq "south"} {
        set across 1
        set along  2
    } else {
        set across 2
        set along  1
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
        if {[clock_source [$inst findITerm CLK]] ne $clock} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    }
    set flops [lsort -real -index $across $flops]
    set per_chain [expr {int(ceil([llength $flops] / double([llength $chains])))}]

    set lengths {}
    foreach chain $chains {
        set slice [lrange $flops 0 [expr {$per_chain - 1}]]
        set flops [lrange $flops $per_chain end]
        set half  [expr {[llength $slice] / 2}]
        set order [concat \
            [walk_bands [lrange $slice 0 [expr {$half - 1}]] $across $along $band 1] \
            [walk_bands [lrange $slice $half end] $across $along $band 0]]

        for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
            if {![regexp {(^|[./])meta([$\[]|$)} [[lindex $order $index] getName]]} break
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
                $output connect $previous
            }
        }

        # The port keeps the buffer that synthesis put on its constant.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set port_net [$port getNet]
        set driver [expr {$port_net eq "NULL" ? "NULL" : [net_driver $port_net]}]
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            set constant [$input getNet]
            $input disconnect
            $input connect $previous
            set tie [net_driver $constant]
            if {$tie ne "NULL" && [llength [$constant getITerms]] == 1} {
                odb::dbInst_destroy [$tie getInst]
                odb::dbNet_destroy $constant
            }
        } else {
            $port connect $previous
        }
        lappend lengths [llength $order]
    }
    return $lengths
}
