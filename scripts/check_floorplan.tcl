# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set level $::env(CHECK_LEVEL)
source flow/${level}_config.tcl

set failures 0
proc result {ok name detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $sram_masters { read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef }
foreach lef $block_lefs { read_lef $lef }
if {[catch {read_def $::env(CHECK_DEF)} message]} {
    puts "FAIL  read_def                     $message"
    exit 1
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

proc um {value} { expr {$value / $::dbu} }

# Side of the die that a pin touches, from its first shape
proc pin_side {name} {
    global block die
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { return none }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
            return inside
        }
    }
    return none
}

proc pin_centre {name} {
    global block
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    list [um [$box xCenter]] [um [$box yCenter]]
}

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {$area / ([$core dx] * [$core dy] / ($dbu * $dbu))}]
if {$level eq "corr"} {
    lassign $utilization_band low high
    result [expr {$utilization >= $low && $utilization <= $high}] utilization \
        [format "%.3f, band %.2f to %.2f" $utilization $low $high]
} else {
    set aspect [expr {$die_width / $die_height}]
    lassign $aspect_band low high
    result [expr {$aspect >= $low && $aspect <= $high}] die_aspect \
        [format "%.3f (%.1f x %.1f um), band %.2f to %.2f" $aspect $die_width $die_height $low $high]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc expect_side {pattern side} {
    global block
    set wrong {}
    set count 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {![string match $pattern $name]} continue
        incr count
        if {[pin_side $name] ne $side} { lappend wrong "$name:[pin_side $name]" }
    }
    set detail "$count on the $side edge expected"
    if {[llength $wrong]} { append detail ", wrong: [lrange $wrong 0 4]" }
    result [expr {$count > 0 && ![llength $wrong]}] "pins $pattern" $detail
}

if {$level eq "corr"} {
    expect_side {dl_in*}  west
    expect_side {dl_out*} east
    foreach pattern {clk rst_n dl_en psum_* cfg_* scan_*} { expect_side $pattern south }

    # Each delay-line bit enters and leaves at the same height
    set offset 0.0
    for {set bit 0} {$bit < 16} {incr bit} {
        set in_y  [lindex [pin_centre "dl_in\[$bit\]"] 1]
        set out_y [lindex [pin_centre "dl_out\[$bit\]"] 1]
        set offset [expr {max($offset, abs($in_y - $out_y))}]
    }
    result [expr {$offset < 0.01}] "delay-line pin heights" [format "largest offset %.3f um" $offset]

    set clock_x [lindex [pin_centre clk] 0]
    result [expr {abs($clock_x - $die_width / 2) <= 5.0}] "clk at south centre" [format "x %.2f of %.2f" $clock_x $die_width]
} else {
    foreach pattern {ring_* scan_* rst_n ring_rst_n} { expect_side $pattern west }
    foreach pattern {smp_* clk} { expect_side $pattern north }
    expect_side {rec_*} south

    set clock_x [lindex [pin_centre clk] 0]
    result [expr {abs($clock_x - $die_width / 2) <= 5.0}] "clk at north centre" [format "x %.2f of %.2f" $clock_x $die_width]
    set outside {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[string match smp_* $name] && [lindex [pin_centre $name] 0] > $die_width / 3} { lappend outside $name }
    }
    result [expr {![llength $outside]}] "samples in western third" "[llength $outside] outside"
    set outside {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[string match rec_* $name] && abs([lindex [pin_centre $name] 0] - $die_width / 2) > $doppler_gap / 2} { lappend outside $name }
    }
    result [expr {![llength $outside]}] "recorder in Doppler gap" "[llength $outside] outside"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set srams {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "csr_corr"} { lappend partitions $inst } else { lappend srams $inst }
}

if {$level eq "corr"} {
    # Pins on the lower edge face the logic below, so the SRAM stays in R0
    # with its upper edge on the core's.
    foreach inst $srams {
        set orient [$inst getOrient]
        set gap [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
        result [expr {$orient eq "R0" && $gap >= 0 && $gap <= 1.0}] "sram [$inst getName]" \
            [format "orientation %s, %.2f um below the core's north edge" $orient $gap]
    }
} else {
    # Pins turned north (MX) in both SRAM rows, partitions as built
    foreach inst $srams {
        set orient [$inst getOrient]
        result [expr {$orient eq "MX"}] "sram [$inst getName]" "orientation $orient, MX expected"
    }
    set boxes {}
    foreach inst $partitions {
        result [expr {[$inst getOrient] eq "R0"}] "partition [$inst getName]" "orientation [$inst getOrient]"
        lappend boxes [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
    }
    set boxes [lsort -real -index 0 $boxes]
    set widest 0.0
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set widest [expr {max($widest, [lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1])}]
    }
    result [expr {[llength $boxes] == 4 && $widest <= $max_channel}] "partition channels" \
        [format "%d partitions, widest channel %.1f um, limit %.1f" [llength $boxes] $widest $max_channel]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_dfrbpq?_} $name]} { lappend plain [$inst getName] }
    if {[string match sg13g2_sdfrbp* $name]} { incr scan_flops }
}
set detail "$scan_flops scan flops, [llength $plain] plain"
if {[llength $plain]} { append detail ": [lrange $plain 0 2]" }
result [expr {![llength $plain] && $scan_flops > 0}] "every flop a scan flop" $detail

# Loads of a net through buffers and inverter pairs: scan data pins and
# scan outputs
proc scan_loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} { lappend found {*}[scan_loads $next $inverted] }
        } elseif {[string match sg13g2_inv_* $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend found {*}[scan_loads $next [expr {!$inverted}]] }
        } elseif {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
            lappend found [list flop $inst]
        }
    }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]] && !$inverted} { lappend found [list port [$port getName]] }
    }
    return $found
}

if {$level eq "corr"} {
    set expected {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend expected $chain }
} else {
    set expected {}
    dict for {clock chains} $scan_chains { lappend expected {*}$chains }
}
set visited [dict create]
set chain_count 0
foreach chain $expected {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set end "open"
    set last ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] + [llength $ports] != 1} { set end "[llength $flops] scan loads"; break }
        if {[llength $ports]} { set end [lindex $ports 0 1]; break }
        set inst [lindex $flops 0 1]
        if {[dict exists $visited [$inst getName]]} { set end "loop"; break }
        dict set visited [$inst getName] $chain
        set last [$inst getName]
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    # A synchronizer's first stage (meta) must feed its second stage alone,
    # so a chain may not end on it.
    set ends_on_meta [regexp {(^|[./])meta([$\[]|$)} $last]
    set ok [expr {$end eq "scan_out\[$chain\]" && $length > 0 && !$ends_on_meta}]
    if {$ok} { incr chain_count }
    result $ok "scan chain $chain" "$length flops, ends at $end"
}
set unchained [expr {$scan_flops - [dict size $visited]}]
result [expr {$chain_count == [llength $expected] && $unchained == 0}] "scan chains" \
    "$chain_count of [llength $expected] complete, $unchained flops on no chain"

# Every clock gate opens in test mode, so its test pin must come from
# scan_mode through buffers or inverter pairs alone.
proc port_behind {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] { return [expr {$inverted ? "" : [$port getName]}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set gates 0
set loose {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gates
    if {[port_behind [[$inst findITerm SCE] getNet]] ne "scan_mode"} { lappend loose [$inst getName] }
}
set detail "$gates gates, [llength $loose] not on scan_mode"
if {[llength $loose]} { append detail ": [lrange $loose 0 2]" }
result [expr {$gates > 0 && ![llength $loose]}] "clock gate test pins" $detail

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer [$tech findLayer $max_routing_layer]
set above {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} { lappend above [$port getName] }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} { lappend above [$net getName]; break }
    }
}
set expected_top [expr {$level eq "corr" ? "Metal5" : "TopMetal2"}]
result [expr {$max_routing_layer eq $expected_top && ![llength $above]}] "routing layers" \
    "top layer $max_routing_layer ($expected_top expected), [llength $above] pins or wires above it"

puts [format "%s: %d check(s) failed" [expr {$failures ? "FAIL" : "PASS"}] $failures]
exit [expr {$failures ? 1 : 0}]
