# ============================================================================
# clock_arrivals.tcl : clk tree arrivals, skew and clock-path slew
# ============================================================================

source scripts/load_design.tcl

set scope  $::env(CHECK_SCOPE)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# Clock targets of the specification, in ns
set tap_spread_limit    0.100
set insertion_limit     5.1
set skew_limit          0.8
set register_spread     0.3
set sram_lead_window    {0.3 0.5}

load_design $scope [list $corner]
check_annotation $scope
set sdc [read_mode $scope $mode]

proc arrival {pin} { get_property $pin arrival_max_rise }
proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# ----------------------------------------------------------------------------
# Sinks of clk
# ----------------------------------------------------------------------------
# Clock gates are stages of the tree, not sinks, so a register whose output
# is itself a clock is left out.
set flops      {}
set sram_pins  {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set ref  [get_property $cell ref_name]
    if {$ref eq "csr_corr"} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { set gate 1 }
    }
    if {$gate} continue
    if {[string match RM_IHPSG13_* $ref]} {
        lappend sram_pins $pin
    } else {
        lappend flops $pin
    }
}

# ----------------------------------------------------------------------------
# Arrivals, slow corner, functional mode
# ----------------------------------------------------------------------------
if {$mode eq "func" && $corner eq "slow"} {
    if {![llength $flops]} {
        result 0 "clock sinks $scope" "no register on clk"
        exit 1
    }
    set flop_arrivals [lmap pin $flops { arrival $pin }]
    set sram_arrivals [lmap pin $sram_pins { arrival $pin }]
    set all_arrivals  [concat $flop_arrivals $sram_arrivals]

    # Taps: the partitions' clk pins at the top, the tap buffers' outputs
    # in the flat design, where the partitions' pins are hierarchical.
    if {$scope ne "corr"} {
        set taps {}
        set partitions [lmap cell [get_cells -filter "ref_name == csr_corr" *] { get_full_name $cell }]
        foreach partition [lsort $partitions] {
            set pin [get_pins $partition/clk]
            if {$scope eq "flat"} {
                set drivers {}
                foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
                    if {[get_property $load direction] eq "output" && ![get_property $load is_hierarchical]} {
                        lappend drivers $load
                    }
                }
                set pin $drivers
            }
            if {[llength $pin] != 1} {
                result 0 "tap spread $scope" "$partition/clk has [llength $pin] tap buffers, 1 expected"
                continue
            }
            lappend taps [format "%s %.3f" [get_full_name $pin] [arrival $pin]]
        }
        if {[llength $taps] == 4} {
            set values [lmap tap $taps { lindex $tap 1 }]
            result [expr {[spread $values] <= $tap_spread_limit}] "tap spread $scope" \
                [format "%.0f ps (limit %.0f ps), taps %s" [expr {1000 * [spread $values]}] \
                    [expr {1000 * $tap_spread_limit}] [join [lmap value $values { format %.3f $value }] " "]]
        } elseif {![llength $partitions]} {
            result 0 "tap spread $scope" "no partition found"
        }
    }

    set worst [tcl::mathfunc::max {*}$all_arrivals]
    result [expr {$worst <= $insertion_limit}] "insertion $scope" \
        [format "%.3f ns (limit %.1f ns) over %d flops and %d SRAMs" $worst $insertion_limit \
            [llength $flops] [llength $sram_pins]]

    result [expr {[spread $all_arrivals] <= $skew_limit}] "skew $scope" \
        [format "%.3f ns (limit %.1f ns), arrivals %.3f to %.3f ns" [spread $all_arrivals] $skew_limit \
            [tcl::mathfunc::min {*}$all_arrivals] $worst]

    result [expr {[spread $flop_arrivals] <= $register_spread}] "register spread $scope" \
        [format "%.3f ns (limit %.1f ns)" [spread $flop_arrivals] $register_spread]

    # Each SRAM's clock pin must lead the registers' mean arrival by the
    # window that the read path and the input hold were budgeted with.
    if {[llength $sram_arrivals]} {
        set register_mean [mean $flop_arrivals]
        set leads [lmap value $sram_arrivals { expr {$register_mean - $value} }]
        lassign $sram_lead_window low high
        set lowest  [tcl::mathfunc::min {*}$leads]
        set highest [tcl::mathfunc::max {*}$leads]
        result [expr {$lowest >= $low && $highest <= $high}] "sram lead $scope" \
            [format "%.3f to %.3f ns over %d SRAMs (window %.1f to %.1f ns)" $lowest $highest \
                [llength $leads] $low $high]
    }
}

# ----------------------------------------------------------------------------
# Clock-path slew limit of the SDC
# ----------------------------------------------------------------------------
# Every pin of the clock network is read: buffers, gates, muxes and the
# sinks' clock pins. The limit is the SDC's own, so a mode without one has
# nothing to measure here.
set channel [open $sdc]
set text [read $channel]
close $channel
set limit {}
foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "set_max_transition" || "-clock_path" ni $words} continue
    foreach word [lrange $words 1 end] {
        if {[string is double -strict $word]} {
            set limit [expr {$limit eq {} ? $word : min($limit, $word)}]
            break
        }
    }
}
if {$limit ne {}} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    foreach pin [get_pins -hierarchical -filter "is_hierarchical == false" *] {
        if {![sta::is_clock $pin]} continue
        incr count
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} { incr over }
    }
    result [expr {$count > 0 && $over == 0}] "clock slew $scope $mode $corner" \
        [format "%.3f ns at %s (limit %.3f ns), %d of %d clock pins over" $worst $worst_pin $limit $over $count]
} elseif {$mode eq "func" && $corner eq "slow"} {
    puts [format "NOTE  %-34s %s" "clock slew $scope" "no set_max_transition -clock_path in $sdc"]
}

exit [expr {$failures ? 1 : 0}]
