# ============================================================================
# top_config.tcl : top-level floorplan, layer and scan settings
# ============================================================================

set design_name   csr_top
set sram_masters  {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set corr_views    [expr {[info exists ::env(CORR_VIEWS)] ? $::env(CORR_VIEWS) : "build/csr_corr/views"}]
set block_views   [list slow $corr_views/csr_corr_slow.lib fast $corr_views/csr_corr_fast.lib]
set block_lefs    [list $corr_views/csr_corr.lef]

# ----------------------------------------------------------------------------
# Regions, north to south
# ----------------------------------------------------------------------------
# A 4:1 strip. The partition band takes its height from the partition's
# abstract, and the die width follows from the band.
set north_margin       20.0
set west_column        200.0
set partition_channel  20.0
set east_margin        20.0
set channel_a          170.0
set sram_row           119.0
set channel_b          170.0
set doppler_gap        200.0
set snapshot_gap       800.0
set south_margin       17.0
set target_aspect      4.0
set aspect_band        {3.98 4.02}
set max_channel        40.0

set core_margin_x      4.32
set core_margin_y      7.56
set sram_halo          10.0
set sram_spacing       4.8
set bank_strip         30.0

# Supply straps
set strap_width        5.0
set strap_pitch        151.2
set sram_strap_pitch   20.0

# ----------------------------------------------------------------------------
# Units held in regions
# ----------------------------------------------------------------------------
# Group names and the register names that each takes, with the netlist's
# escapes removed. A unit group takes its logic as well, a register group
# its registers alone. The bank strips of the SRAM rows are named by the
# floorplan, one for each macro. The threshold setting stays free: only the
# extractor reads it, in a compare against the tree's 16-bit peak power,
# which the west column would hold and lead the extractor's paths through.
set unit_groups {
    west_column  {{^u_front\.} {^u_config\.(?!u_settings\.cfg_threshold)} {^u_rst_[a-z_]+\.(?!g_copy)}}
    recorder     {{^u_outstage\.}}
}
set register_groups {}
set tree_row           7.56

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set min_routing_layer  Metal2
set max_routing_layer  TopMetal2
set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set place_density      0.65
set port_buffer        sg13g2_buf_8
set sram_pin_slew      0.45
set scan_chains        {clk {16 17 18 19} ring_clk {20}}
set scan_pin_edge      west

# ----------------------------------------------------------------------------
# Constraints and wire values of every stage
# ----------------------------------------------------------------------------
source tools/top_hooks.tcl

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

proc read_top_constraints {tree_built} {
    global rcx_rules
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(FLOW_SDC)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_wire_values
    aim_at_signoff $rcx_rules
}

# ----------------------------------------------------------------------------
# Group membership
# ----------------------------------------------------------------------------
# The scan swap makes every flop anew, which drops it from its group, so the
# placement stage fills the groups again after the swap.
proc group_patterns {name} {
    global unit_groups register_groups
    if {[dict exists $unit_groups $name]} { return [dict get $unit_groups $name] }
    if {[dict exists $register_groups $name]} { return [dict get $register_groups $name] }
    if {[regexp {^snapshot_bank_(\d+)$} $name -> index]} { return [list "^u_snap_buf\\.g_bank\\\[$index\\\]\\."] }
    if {[regexp {^doppler_lane_(\d+)$} $name -> index]} { return [list "^u_doppler\\.g_lane\\\[$index\\\]\\."] }
    return {}
}

proc group_of_name {rules name} {
    foreach {group patterns} $rules {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} { return $group }
        }
    }
    return NULL
}

# The placer keeps other cells out of a region, so a unit's logic must join
# its group with the registers. Synthesis leaves the logic unnamed, and each
# such cell goes with the registers nearest to it along the nets: a search
# from every named register at once, over nets of up to 16 pins. The bank
# strips and the register groups take their registers only, and the logic
# of registers outside the unit groups stays free.
proc hold_units {} {
    global unit_groups
    set block [ord::get_db_block]
    set rules {}
    foreach group [$block getGroups] {
        set patterns [group_patterns [$group getName]]
        if {[llength $patterns]} { lappend rules $group $patterns }
    }

    set owner [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [string map {"\\" ""} [$inst getName]]
        if {![string match u_* $name]} continue
        set group [group_of_name $rules $name]
        if {$group ne "NULL" && [$inst getGroup] eq "NULL"} { $group addInst $inst }
        if {$group ne "NULL" && ![dict exists $unit_groups [$group getName]]} { set group NULL }
        dict set owner $inst $group
        lappend queue $inst
    }
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set inst  [lindex $queue $head]
        set group [dict get $owner $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[dict exists $owner $cell] || [[$cell getMaster] isBlock]} continue
                dict set owner $cell $group
                lappend queue $cell
                if {$group ne "NULL" && [$cell getGroup] eq "NULL"} { $group addInst $cell }
            }
        }
    }

    # The gate that drives a macro pin stands in the macro's strip.
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::sram_masters} continue
        set name  [string map {"\\" ""} [$inst getName]]
        set strip NULL
        if {[regexp {g_bank\[(\d+)\]} $name -> index]} { set strip [$block findGroup snapshot_bank_$index] }
        if {[regexp {g_lane\[(\d+)\]} $name -> index]} { set strip [$block findGroup doppler_lane_$index] }
        if {$strip eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[string match *CLK* [[$iterm getMTerm] getName]]} continue
            foreach other [$net getITerms] {
                set driver [$other getInst]
                if {[$other isOutputSignal] && [$driver getGroup] eq "NULL" && ![[$driver getMaster] isBlock]} {
                    $strip addInst $driver
                }
            }
        }
    }

    set dbu [$block getDbUnitsPerMicron]
    foreach {group patterns} $rules {
        set area 0.0
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        }
        puts [format "group %-16s %6d cells %9.0f um2" [$group getName] [llength [$group getInsts]] $area]
    }
}
