# ============================================================================
# level_netlist.tcl : netlist and parasitics of one level's layout
# ============================================================================

set level      $::env(CHECK_LEVEL)
set database   $::env(CHECK_DEF)
set out_dir    $::env(CHECK_OUT)
set parasitics $::env(CHECK_PARASITICS)
source flow/${level}_config.tcl

if {![file exists $database]} {
    puts "FAIL  netlist $level               no database $database"
    exit 1
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $sram_masters { read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef }
foreach lef $block_lefs { read_lef $lef }
# The router's own database is read as such. Every other layout is a DEF.
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_def $database
}

write_verilog $out_dir/$design_name.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# auto: sign-off's SPEF of each corner, else extraction. extract: the routed
# wires by the platform's rules, one file for both corners. placement: the
# placer's estimate for each corner, which serves only a layout that is not
# routed yet.
if {$parasitics eq "auto"} {
    set signoff_dir $::env(CHECK_SIGNOFF_PARASITICS)
    set slow $signoff_dir/slow_1p08V_125C.spef
    set fast $signoff_dir/fast_1p32V_m40C.spef
    if {[file exists $slow] && [file exists $fast]} {
        file copy -force $slow $out_dir/${design_name}_slow.spef
        file copy -force $fast $out_dir/${design_name}_fast.spef
        puts [format "PASS  %-34s %s" "netlist $level" "[llength [[ord::get_db_block] getInsts]] instances, parasitics of sign-off"]
        exit 0
    }
    set parasitics extract
}

switch $parasitics {
    extract {
        set wires 0
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wires }
        }
        if {$wires == 0} {
            puts "FAIL  parasitics $level            $database has no routed signal wire to extract"
            exit 1
        }
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out_dir/$design_name.spef
        foreach corner {slow fast} {
            file copy -force $out_dir/$design_name.spef $out_dir/${design_name}_$corner.spef
        }
    }
    placement {
        define_corners slow fast
        read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        source $platform/setRC.tcl
        estimate_parasitics -placement -spef_file $out_dir/$design_name.spef
    }
    default {
        puts "FAIL  parasitics $level            unknown source '$parasitics'"
        exit 1
    }
}

puts [format "PASS  %-34s %s" "netlist $level" "[llength [[ord::get_db_block] getInsts]] instances, parasitics by $parasitics"]
