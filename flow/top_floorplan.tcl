# ============================================================================
# top_floorplan.tcl : top-level strip, partitions, SRAM rows, pins and grid
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl

read_physical_views
read_verilog $build_dir/1_synth.v
link_design $design_name
read_top_constraints 0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} { format %.3f [expr {round($value / $step) * $step}] }
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

# ----------------------------------------------------------------------------
# Strip outline
# ----------------------------------------------------------------------------
# The partition band sets the width. The height is a quarter of it, and
# what the fixed regions leave over is shared by the two channels.
lassign [master_size csr_corr] corr_width corr_height
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] snapshot_width sram_height
lassign [master_size RM_IHPSG13_1P_256x48_c2_bm_bist] doppler_width

set band_width  [expr {$west_column + $partition_channel + 4 * $corr_width + 3 * $partition_channel + $east_margin}]
set die_width   [snap [expr {$band_width + 0.24}] 0.48]
set fixed       [expr {$north_margin + $corr_height + $channel_a + $sram_row + $channel_b + $sram_row + $south_margin}]
set die_height  [snap [expr {$die_width / $target_aspect}] 3.78]
if {$die_height < $fixed} {
    set die_height [expr {ceil($fixed / 3.78) * 3.78}]
    set die_width  [snap [expr {$die_height * $target_aspect}] 0.48]
}
set spare      [expr {$die_height - $fixed}]
set channel_a  [expr {$channel_a + $spare / 2}]
set channel_b  [expr {$channel_b + $spare / 2}]

set rows  [expr {int(($die_height - 2 * $core_margin_y) / 3.78)}]
set sites [expr {int(($die_width - 2 * $core_margin_x) / 0.48)}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$core_margin_x + $sites * 0.48}] [expr {$core_margin_y + $rows * 3.78}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Partition band
# ----------------------------------------------------------------------------
# West column, then u_corr0 to u_corr3 west to east with plain channels.
# Where the strip is wider than the band, the partitions move east until the
# channel between u_corr1 and u_corr2, which carries the clock trunk, lies
# under the clock pin at the middle of the north edge.
set band_bottom [snap [expr {$die_height - $north_margin - $corr_height}] 0.42]
set x [expr {max($west_column + $partition_channel, \
                 $die_width / 2 - 1.5 * $partition_channel - 2 * $corr_width)}]
set x [snap $x 0.48]
foreach inst [instances_of csr_corr] {
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $band_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $corr_width + $partition_channel}]
}

# ----------------------------------------------------------------------------
# West column
# ----------------------------------------------------------------------------
# The input stage, the NCO, the tracking loop, the configuration ring and
# the reset synchronizers are kept west of u_corr0, beside their pins. The
# column reaches the channel in front of u_corr0, so it takes any width that
# the strip has to spare. The copies of the clk reset stay free, so that
# each lands among the unit that it releases.
set first_x  [lindex [[lindex [instances_of csr_corr] 0] getLocation] 0]
set column   [odb::dbRegion_create $block west_column]
$column setRegionType INCLUSIVE
odb::dbBox_create $column [expr {round($core_margin_x * $dbu)}] [expr {round($band_bottom * $dbu)}] \
    [expr {$first_x - round($partition_channel * $dbu)}] [expr {round(($band_bottom + $corr_height) * $dbu)}]
odb::dbGroup_create $column west_column

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------
# Both rows are flipped (MX), so the pins on each macro's lower edge face
# north, towards the channel that holds their logic.
set doppler_y  [snap $south_margin 0.42]
set snapshot_y [snap [expr {$doppler_y + $sram_row + $channel_b}] 0.42]

# The macros of a row stand a small gap apart, since the kit's SRAMs break
# the Metal1 and NWell spacing rules where they abut. The snapshot row is
# parted at the centre, four banks each side, because the SRAMs leave only
# TopMetal1 for the wires between channels A and B.
set snapshot [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set x [snap [expr {$die_width / 2 - $snapshot_gap / 2 - 4 * $snapshot_width - 3 * $sram_spacing}] 0.48]
foreach inst [lrange $snapshot 0 3] {
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $snapshot_y] -orientation MX -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $snapshot_width + $sram_spacing}]
}
set x [snap [expr {$die_width / 2 + $snapshot_gap / 2}] 0.48]
foreach inst [lrange $snapshot 4 7] {
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $snapshot_y] -orientation MX -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $snapshot_width + $sram_spacing}]
}

# Four Doppler banks each side of the recorder pins' gap at the centre
set doppler [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set x [snap [expr {$die_width / 2 - $doppler_gap / 2 - 4 * $doppler_width - 3 * $sram_spacing}] 0.48]
foreach inst [lrange $doppler 0 3] {
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $doppler_y] -orientation MX -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $doppler_width + $sram_spacing}]
}
set x [snap [expr {$die_width / 2 + $doppler_gap / 2}] 0.48]
foreach inst [lrange $doppler 4 7] {
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $doppler_y] -orientation MX -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $doppler_width + $sram_spacing}]
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# ----------------------------------------------------------------------------
# Bank registers beside their SRAMs
# ----------------------------------------------------------------------------
# The read register of a snapshot bank and the registers of a Doppler lane
# take the macro's output with little time to spare. Left free, the placer
# drew some of them a few millimetres away, towards their readers, so each
# set is held in a strip along its own macro's pin edge.
proc bank_region {name sram} {
    global block dbu sram_halo bank_strip
    set box    [$sram getBBox]
    set bottom [expr {[$box yMax] + round($sram_halo * $dbu)}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $bottom [$box xMax] [expr {$bottom + round($bank_strip * $dbu)}]
    odb::dbGroup_create $region $name
}

foreach inst $snapshot {
    regexp {g_bank\\?\[(\d+)} [$inst getName] -> index
    bank_region snapshot_bank_$index $inst
}
foreach inst $doppler {
    regexp {g_lane\\?\[(\d+)} [$inst getName] -> index
    bank_region doppler_lane_$index $inst
}

# ----------------------------------------------------------------------------
# Units beside the banks
# ----------------------------------------------------------------------------
# The placer keeps other cells out of every region, so a unit's region
# holds its logic as well as its registers, and the channels are left open
# between the regions.
proc unit_region {name boxes} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    odb::dbGroup_create $region $name
}

proc um_box {inst} {
    global dbu
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

# The output stage takes the gap of the Doppler row, where the recorder
# pins are. The snapshot and Doppler readers and the path list stay free.
# Their logic shares gates with the extractor's and the Doppler units', and
# held in the middle of channel B, that shared logic was kept out of the
# region and their own paths ran 3 to 4 mm. The path list has 544 nets to
# the extractor and 67 to the output stage.
lassign [um_box [lindex $doppler 0]] - doppler_bottom - doppler_top
lassign [um_box [lindex $doppler 3]] - - gap_west
lassign [um_box [lindex $doppler 4]] gap_east
unit_region recorder [list [list [expr {$gap_west + $sram_halo}] $core_margin_y \
                                 [expr {$gap_east - $sram_halo}] [expr {$doppler_top + $sram_halo + $bank_strip}]]]

hold_units

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

proc place_row {ports layer edge start step} {
    global die_width die_height
    set position $start
    foreach port $ports {
        switch $edge {
            north { set location [list [snap $position 0.48] $die_height] }
            south { set location [list [snap $position 0.48] 0] }
            west  { set location [list 0 [snap $position 0.42]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Clock at the middle of the north edge, samples over the west column
place_row clk $pin_layer_vertical north [expr {$die_width / 2}] 0
place_row [concat [bus smp_data 16] smp_valid smp_mark] $pin_layer_vertical north 20.0 4.8

# Recorder in the gap of the Doppler row
set recorder [concat rec_valid rec_ready [bus rec_kind 2] rec_last [bus rec_data 64]]
place_row $recorder $pin_layer_vertical south [expr {$die_width / 2 - 34 * 2.4}] 2.4

# Ring, resets and scan on the west edge of the partition band
set west [concat ring_clk ring_rst_n rst_n ring_in ring_shift ring_update ring_out scan_en scan_mode \
              [bus scan_in 21] [bus scan_out 21]]
place_row $west $pin_layer_horizontal west [expr {$band_bottom + $corr_height / 2 + 25 * 4.2}] -4.2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# TopMetal2 straps run the length of the die and join the partitions'
# TopMetal1 pins. TopMetal1 straps and Metal1 rails serve the top's own
# rows, and Metal5 straps cross the SRAMs' Metal4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name partitions -cells csr_corr -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name srams -cells $sram_masters -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid srams -layer Metal5 -width 2.2 -pitch $sram_strap_pitch -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

set channel [open $build_dir/reports/2_floorplan.rpt w]
puts $channel [format "die_um            %.2f %.2f" $die_width $die_height]
puts $channel [format "aspect            %.3f" [expr {$die_width / $die_height}]]
puts $channel [format "partition_um      %.2f %.2f" $corr_width $corr_height]
puts $channel [format "channel_a_um      %.1f" $channel_a]
puts $channel [format "channel_b_um      %.1f" $channel_b]
close $channel

write_db $build_dir/2_floorplan.odb
