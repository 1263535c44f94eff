# ============================================================================
# hold_area.tcl : hold-buffer area against the design's cell area
# ============================================================================

set level       $::env(CHECK_LEVEL)
set database    $::env(CHECK_DEF)
set hold_list   $::env(CHECK_HOLD_LIST)
set result_file $::env(CHECK_RESULT)
set limit_percent   2.0
source flow/${level}_config.tcl

set failures 0
proc result {ok name detail} {
    global failures
    puts [format "%s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
if {![file exists $database]} {
    result 0 "hold area $level" "no database $database"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $sram_masters { read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef }
foreach lef $block_lefs { read_lef $lef }
read_def $database

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
proc area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------
# Three sources, joined: the list that the flow writes after each hold
# repair, the repair's own instance names, and every delay cell that drives
# an SRAM pin. The list alone would miss cells of a stage that writes none.
set hold [dict create]
if {[file exists $hold_list]} {
    set channel [open $hold_list]
    foreach name [split [read $channel] \n] {
        set name [string trim $name]
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { dict set hold $name list }
    }
    close $channel
    set list_note "list $hold_list"
} else {
    set list_note "no list at $hold_list"
}

set sram_delay 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^hold[0-9]+$} $name]} { dict set hold $name name }
    if {![string match sg13g2_dly* $master]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set load_master [[$load getInst] getMaster]
            if {[$load_master isBlock] && [lsearch -exact $sram_masters [$load_master getName]] >= 0} {
                if {![dict exists $hold $name]} { incr sram_delay }
                dict set hold $name sram
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Fill and decap cells carry no logic and are left out of the cell area.
set cell_area 0.0
set cells     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [area $inst]}]
    incr cells
}
set hold_area 0.0
dict for {name source} $hold {
    set hold_area [expr {$hold_area + [area [$block findInst $name]]}]
}
if {$cells == 0} {
    result 0 "hold area $level" "no standard cells in $database"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
result [expr {$share < $limit_percent}] "hold area $level" \
    [format "%.0f um2 in %d cells of %.0f um2, %.2f%% (limit %.1f%%), %d SRAM delay cells off the list, %s" \
        $hold_area [dict size $hold] $cell_area $share $limit_percent $sram_delay $list_note]

set channel [open $result_file w]
puts $channel [list $level $hold_area $cell_area [dict size $hold]]
close $channel

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
# The top level adds the partition's figures four times, one for each
# instance of the same layout.
if {$level eq "top"} {
    set partition_file $::env(CHECK_PARTITION_RESULT)
    if {![file exists $partition_file]} {
        result 0 "hold area design" "no partition figures at $partition_file"
    } else {
        set channel [open $partition_file]
        lassign [read $channel] partition_level partition_hold partition_area
        close $channel
        set instances 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "csr_corr"} { incr instances }
        }
        set total_hold [expr {$hold_area + $instances * $partition_hold}]
        set total_area [expr {$cell_area + $instances * $partition_area}]
        set share [expr {100.0 * $total_hold / $total_area}]
        result [expr {$partition_level eq "corr" && $instances == 4 && $share < $limit_percent}] "hold area design" \
            [format "%.0f um2 of %.0f um2, %.2f%% (limit %.1f%%), %d partitions counted" \
                $total_hold $total_area $share $limit_percent $instances]
    }
}

exit [expr {$failures ? 1 : 0}]
