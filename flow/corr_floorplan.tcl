# ============================================================================
# corr_floorplan.tcl : partition outline, SRAM, pins and power grid
# ============================================================================

source flow/corr_config.tcl
source flow/setup.tcl

read_physical_views
read_verilog $build_dir/1_synth.v
link_design $design_name
read_sdc $::env(FLOW_SDC)
set_wire_values

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from the cell area
# ----------------------------------------------------------------------------
# Each flop is counted at the area of its scan twin, which it becomes in the
# placement step.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} $name -> flop]} {
        set master [[ord::get_db] findMaster sg13g2_s$flop]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set row_height 3.78
set site_width 0.48
# Margins are whole sites and rows, so the core does not snap.
set rows        [expr {int(($die_height - 2 * $core_margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
if {$die_width eq {}} {
    set core_width [expr {($cell_area + $sram_area) / $target_utilization / $core_height}]
    set sites      [expr {int(ceil($core_width / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    set die_width  [expr {$core_width + 2 * $core_margin_x}]
} else {
    set core_width [expr {int(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
}
set core_bottom $core_margin_y
set core_top    [expr {$core_margin_y + $core_height}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_bottom [expr {$core_margin_x + $core_width}] $core_top]

set channel [open $build_dir/reports/2_floorplan.rpt w]
puts $channel [format "cell_area_um2     %.0f" $cell_area]
puts $channel [format "sram_area_um2     %.0f" $sram_area]
puts $channel [format "die_um            %.2f %.2f" $die_width $die_height]
puts $channel [format "core_um           %.2f %.2f" $core_width $core_height]
puts $channel [format "utilization       %.3f" [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]]
close $channel

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Metal1 to Metal5 follow the cell grid (site width in x, a ninth of the row
# in y), which the kit's default tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Code SRAM
# ----------------------------------------------------------------------------
# Against the north edge, centred, in R0 so that its pins on the lower edge
# face the logic.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {round(($die_width - $width) / 2 / $site_width) * $site_width}]
    set y [expr {$core_top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# dl_in on the west edge and dl_out on the east edge at the same heights, so
# that neighbouring partitions join straight across the channel.
for {set bit 0} {$bit < 16} {incr bit} {
    set y [expr {$delay_line_y + ($bit - 7.5) * $delay_line_pitch}]
    set y [expr {round($y / 0.42) * 0.42}]
    place_pin -pin_name "dl_in\[$bit\]"  -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "dl_out\[$bit\]" -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
}

# The rest on the south edge, clk at the centre. Controls lie west of the
# clock and outputs east of it, in groups.
proc place_south_row {ports x_start step} {
    global pin_layer_vertical
    set x $x_start
    foreach port $ports {
        set x_track [expr {round($x / 0.48) * 0.48}]
        place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x_track 0] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {round($centre / 0.48) * 0.48}] 0] -force_to_die_boundary

set west_ports [concat rst_n dl_en cfg_load cfg_swap cfg_code_we [bus cfg_code_sel 4] \
                    [bus cfg_active_taps 9] [bus cfg_code_addr 8] [bus cfg_code_data 16]]
place_south_row $west_ports [expr {$centre - 20.0}] -4.8

set east_ports [concat [bus psum_i 16] [bus psum_q 16] scan_en scan_mode [bus scan_in 4] [bus scan_out 4]]
place_south_row $east_ports [expr {$centre + 20.0}] 4.8

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Metal1 rails join TopMetal1 straps, which carry the pins. Metal5 straps
# cross the SRAM's Metal4 supply pins, which the core grid does not reach.
# Over the logic Metal5 stays free for signals, because straps there run
# along the rails and block the rail vias.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $sram_strap_pitch -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/2_floorplan.odb
