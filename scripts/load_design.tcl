# ============================================================================
# load_design.tcl : one level or both, linked for timing
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams     {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# The SRAM views of the fast corner are characterized at -55 C, the cells at
# -40 C. Both are the fast corner of sign-off.
set corner_files {
    slow {cells slow_1p08V_125C sram slow_1p08V_125C}
    fast {cells fast_1p32V_m40C sram fast_1p32V_m55C}
}

set failures 0
proc result {ok name detail} {
    global failures
    puts [format "%s  %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc need_file {path what} {
    if {![file exists $path]} {
        result 0 $what "missing $path"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Libraries of the corners
# ----------------------------------------------------------------------------
# A partition read alone as a block of the top comes with its timing view.
proc read_corner_libraries {corners partition_views} {
    global platform sram_dir srams corner_files
    define_corners {*}$corners
    foreach corner $corners {
        set names [dict get $corner_files $corner]
        read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $names cells].lib
        foreach sram $srams {
            read_liberty -corner $corner $sram_dir/lib/${sram}_[dict get $names sram].lib
        }
        if {$partition_views ne ""} {
            set view $partition_views/csr_corr_$corner.lib
            need_file $view "partition view $corner"
            read_liberty -corner $corner $view
        }
    }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# scope corr or top: that level alone. flat: the top with the partition's
# netlist and parasitics in each of its four instances.
proc load_design {scope corners} {
    set netlist(corr) $::env(CHECK_CORR_NETLIST)
    set netlist(top)  $::env(CHECK_TOP_NETLIST)
    foreach level {corr top} {
        foreach corner $corners {
            set spef($level,$corner) [dict get $::env(CHECK_[string toupper $level]_SPEF) $corner]
        }
    }

    switch $scope {
        corr {
            read_corner_libraries $corners ""
            need_file $netlist(corr) "netlist corr"
            read_verilog $netlist(corr)
            link_design csr_corr
            foreach corner $corners {
                need_file $spef(corr,$corner) "parasitics corr $corner"
                read_spef -corner $corner $spef(corr,$corner)
            }
        }
        top {
            read_corner_libraries $corners $::env(CHECK_CORR_VIEWS)
            need_file $netlist(top) "netlist top"
            read_verilog $netlist(top)
            link_design csr_top
            foreach corner $corners {
                need_file $spef(top,$corner) "parasitics top $corner"
                read_spef -corner $corner $spef(top,$corner)
            }
        }
        flat {
            read_corner_libraries $corners ""
            need_file $netlist(corr) "netlist corr"
            need_file $netlist(top) "netlist top"
            read_verilog $netlist(corr)
            read_verilog $netlist(top)
            link_design csr_top
            set partitions [get_cells -filter "ref_name == csr_corr" *]
            if {[llength $partitions] != 4} {
                result 0 "partitions" "[llength $partitions] instances of csr_corr, 4 expected"
                exit 1
            }
            foreach corner $corners {
                need_file $spef(top,$corner) "parasitics top $corner"
                need_file $spef(corr,$corner) "parasitics corr $corner"
                read_spef -corner $corner $spef(top,$corner)
                foreach partition $partitions {
                    read_spef -corner $corner -path [get_full_name $partition] $spef(corr,$corner)
                }
            }
        }
    }
}

# Every driver with a load must have parasitics, or its net is timed as a
# bare pin. An output that drives nothing has no wire, so no extraction
# lists it, and it is only counted here.
proc check_annotation {scope} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $text -> missing partial]} {
        result 0 "parasitics $scope" "no annotation report"
        return
    }
    set drivers {}
    set listing 0
    foreach line [split $text \n] {
        if {[string match "Found * partially *" $line]} { set listing 0 }
        if {$listing && [string trim $line] ne ""} { lappend drivers [string map {\\ {}} [string trim $line]] }
        if {[regexp {^Found \d+ unannotated drivers} $line]} { set listing 1 }
    }
    if {[llength $drivers] != $missing} {
        result 0 "parasitics $scope" "read [llength $drivers] of $missing unannotated drivers"
        return
    }
    set loaded {}
    foreach name $drivers {
        set pin [get_pins -quiet $name]
        set loads 0
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                incr loads [llength [get_ports -quiet -of_objects $net]]
            }
        }
        if {$pin eq "" || $loads > 0} { lappend loaded $name }
    }
    set detail "[llength $loaded] loaded drivers and $partial partly without parasitics, [expr {$missing - [llength $loaded]}] unloaded outputs"
    if {[llength $loaded]} { append detail ", first [lindex $loaded 0]" }
    result [expr {[llength $loaded] == 0 && $partial == 0}] "parasitics $scope" $detail
}

# ----------------------------------------------------------------------------
# Constraints of a mode, clocks propagated
# ----------------------------------------------------------------------------
# The port budgets of the SDC count from the registers' mean clock arrival,
# which the helper finds only when told that the tree is built.
proc read_mode {scope mode} {
    set level [expr {$scope eq "corr" ? "csr_corr" : "csr_top"}]
    set folder [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
    set sdc $folder/$level.$mode.sdc
    need_file $sdc "constraints $mode"
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    return $sdc
}
