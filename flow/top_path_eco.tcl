# ============================================================================
# top_path_eco.tcl : functional ECO on the routed top level
# ============================================================================

source flow/top_config.tcl
source flow/setup.tcl
source flow/top_backend.tcl

# Two sessions. The first resolves the nets at the ports of the patch and
# times them on the released layout, so that synthesis of the patch knows
# when its inputs arrive and when its outputs are due. The second applies
# the synthesized patch to the routed database and routes what it touched.
set step      $::env(ECO_STEP)
set base_db   $::env(ECO_BASE_DB)
set spef_dir  $::env(ECO_SPEF_DIR)
set ::eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_"}]
set ::register_clock [expr {[info exists ::env(ECO_REGISTER_CLOCK)] ? $::env(ECO_REGISTER_CLOCK) : "anchor"}]

read_db $base_db
read_top_constraints 1
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {smp_data[*] smp_valid smp_mark rec_ready}]

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing of the released layout on sign-off's parasitics
# ----------------------------------------------------------------------------
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
set before [list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
                 [sta::worst_slack -min -corner fast]]
puts [format "before eco: wns %.3f tns %.3f hold_fast %.3f" {*}$before]

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------
# The endpoint lines of either script name the changed registers and gates,
# whose mean place anchors the choice of nets and the new cells.
proc endpoint_names {file pattern} {
    set names {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq $pattern} { lappend names [lindex $line 1] }
    }
    close $channel
    return $names
}

proc set_anchor {names} {
    global block anchor_x anchor_y
    set anchor_x 0
    set anchor_y 0
    set count 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        incr anchor_x $x
        incr anchor_y $y
        incr count
    }
    if {$count == 0} { error "eco: no changed register is in the layout" }
    set anchor_x [expr {$anchor_x / $count}]
    set anchor_y [expr {$anchor_y / $count}]
}

proc distance_to_anchor {inst} {
    global anchor_x anchor_y
    lassign [$inst getLocation] x y
    expr {abs($x - $anchor_x) + abs($y - $anchor_y)}
}

# An added register takes the clock net of the nearest changed register on
# the free clock, and enters that register's scan chain just ahead of it,
# so the chain keeps one clock.
proc register_neighbour {names} {
    global block
    set neighbour NULL
    set best 0
    foreach name $names {
        set candidate [$block findInst $name]
        if {$candidate eq "NULL" || ![string match sg13g2_sdf* [[$candidate getMaster] getName]]} continue
        set driver [net_driver [[$candidate findITerm CLK] getNet]]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
        set distance [distance_to_anchor $candidate]
        if {$neighbour eq "NULL" || $distance < $best} {
            set neighbour $candidate
            set best $distance
        }
    }
    if {$neighbour ne "NULL"} { return $neighbour }

    # Endpoints ahead of the registers: the nearest start register on the
    # free clock
    foreach candidate [$block getInsts] {
        if {![string match sg13g2_sdf* [[$candidate getMaster] getName]]} continue
        set driver [net_driver [[$candidate findITerm CLK] getNet]]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
        set distance [distance_to_anchor $candidate]
        if {$neighbour eq "NULL" || $distance < $best} {
            set neighbour $candidate
            set best $distance
        }
    }
    if {$neighbour eq "NULL"} { error "eco: no register on the free clock" }
    return $neighbour
}

# ----------------------------------------------------------------------------
# Patch ports
# ----------------------------------------------------------------------------
if {$step eq "constrain"} {
    set ports    $::env(ECO_PORTS)
    set resolved $::env(ECO_RESOLVED)
    set sdc      $::env(ECO_PATCH_SDC)
    set names [endpoint_names $ports patch_endpoint]
    set_anchor $names
    set neighbour [register_neighbour $names]

    # A layout net is named by its candidates, every net that carries the
    # same signal. The one whose driver lies nearest the changed registers
    # is taken.
    proc resolve {kind args} {
        global block
        switch -- $kind {
            layout {
                set best NULL
                set best_distance 0
                foreach name [lindex $args 0] {
                    set net [$block findNet $name]
                    if {$net eq "NULL"} { error "eco: no layout net $name" }
                    set driver [net_driver $net]
                    if {$driver eq "NULL"} continue
                    set distance [distance_to_anchor [$driver getInst]]
                    if {$best eq "NULL" || $distance < $best_distance} {
                        set best $net
                        set best_distance $distance
                    }
                }
                if {$best eq "NULL"} { error "eco: no driven net among [lindex $args 0]" }
                return [$best getName]
            }
            pin {
                set inst [$block findInst [lindex $args 0]]
                if {$inst eq "NULL"} { error "eco: no instance [lindex $args 0]" }
                return [[[$inst findITerm [lindex $args 1]] getNet] getName]
            }
            port {
                return [[[$block findBTerm [lindex $args 0]] getNet] getName]
            }
        }
        error "eco: unknown net reference $kind"
    }

    # Latest arrival of a net at its driver, or at a port
    proc net_arrival {name} {
        global block
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set pin [get_ports [[lindex [$net getBTerms] 0] getName]]
        } else {
            set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        }
        expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
    }

    proc pin_required {inst pin} {
        set pin [get_pins "[$inst getName]/$pin"]
        expr {min([get_property $pin required_max_rise], [get_property $pin required_max_fall])}
    }

    set neighbour_q [[[$neighbour findITerm Q] getNet] getName]
    set inputs {}
    set required [dict create]
    set out [open $resolved w]
    proc patch_input {port kind args} {
        global out inputs neighbour_q
        switch -- $kind {
            const {
                puts $out "$port const [lindex $args 0]"
                return
            }
            added {
                # the output of an added register, timed as its neighbour's
                puts $out "$port net {[lindex $args 0]}"
                lappend inputs [list $port [net_arrival $neighbour_q]]
                return
            }
        }
        set name [resolve $kind {*}$args]
        puts $out "$port net {$name}"
        lappend inputs [list $port [net_arrival $name]]
    }
    proc patch_output {port} {}
    proc patch_register {name master q_net kind args} {
        global out
        puts $out "register {$name} $master {$q_net} net {[resolve $kind {*}$args]}"
    }
    proc patch_endpoint {name pin kind args} {
        global out block required neighbour
        set inst [$block findInst $name]
        set timed [expr {$inst eq "NULL" ? $neighbour : $inst}]
        set due [pin_required $timed [expr {$inst eq "NULL" ? "D" : $pin}]]
        if {$kind eq "port"} {
            set port [lindex $args 0]
            if {![dict exists $required $port] || $due < [dict get $required $port]} { dict set required $port $due }
            puts $out "endpoint {$name} $pin port $port"
        } elseif {$kind eq "const"} {
            puts $out "endpoint {$name} $pin const [lindex $args 0]"
        } else {
            puts $out "endpoint {$name} $pin net {[resolve $kind {*}$args]}"
        }
    }
    source $ports
    close $out

    # The patch is synthesized against an ideal clock of the main period,
    # with each input at its arrival and each output due at its required
    # time less a share for the wires that placement will add. With 0.35 ns
    # the routed repair needed 42 buffers and sizes, with 0.8 ns 28, though
    # synthesis then ends 0.25 ns short of its aim.
    set period 6.45
    set wire_share 0.80
    set channel [open $sdc w]
    puts $channel "create_clock -name patch_clock -period $period"
    foreach entry $inputs {
        lassign $entry port arrival
        puts $channel [format "set_input_delay -clock patch_clock %.3f \[get_ports %s\]" $arrival $port]
    }
    dict for {port due} $required {
        puts $channel [format "set_output_delay -clock patch_clock %.3f \[get_ports %s\]" \
                           [expr {$period - ($due - $wire_share)}] $port]
    }
    close $channel
    puts "eco ports: [llength $inputs] inputs timed, [dict size $required] outputs due"
    exit
}

# ----------------------------------------------------------------------------
# Netlist changes
# ----------------------------------------------------------------------------
set changes  $::env(ECO_CHANGES)
set log_file $build_dir/reports/eco_cells.txt
set_anchor [endpoint_names $changes eco_endpoint]
set neighbour [register_neighbour [endpoint_names $changes eco_endpoint]]

set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Room and congestion near the changed registers
# ----------------------------------------------------------------------------
# Row area, cells and fill in a window of 100 um around the anchor, and the
# congested edges of the released top's global route in it
proc overlap {box x0 y0 x1 y1} {
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

set half [dbu 50.0]
lassign [list [expr {$anchor_x - $half}] [expr {$anchor_y - $half}] \
              [expr {$anchor_x + $half}] [expr {$anchor_y + $half}]] window_x0 window_y0 window_x1 window_y1
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap [$row getBBox] $window_x0 $window_y0 $window_x1 $window_y1]}]
}
set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set area [overlap [$inst getBBox] $window_x0 $window_y0 $window_x1 $window_y1]
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set window_density [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]

set congested 0
set channel [open $::env(ECO_BASE_CONGESTION)]
foreach line [split [read $channel] \n] {
    if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
    if {[dbu $x1] > $window_x0 && [dbu $x0] < $window_x1 && [dbu $y1] > $window_y0 && [dbu $y0] < $window_y1} {
        incr congested
    }
}
close $channel
puts [format "eco window at (%.1f, %.1f) um: rows %.0f um2, cells %.1f%% of them, fill %.0f um2, %d congested edges" \
          [um $anchor_x] [um $anchor_y] [expr {$row_area / 1e6}] [expr {100.0 * $window_density}] \
          [expr {$fill_area / 1e6}] $congested]

remove_fillers
global_route -start_incremental

set added   {}
set touched {}
set freed   {}
set ties    0

proc resolve {kind args} {
    global block db ties added
    switch -- $kind {
        new {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $args 0]] }
            return $net
        }
        net {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} { error "eco: no net [lindex $args 0]" }
            return $net
        }
        const {
            set master [expr {[lindex $args 0] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set name   ${::eco_prefix}tie_$ties
            incr ties
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            set net  [odb::dbNet_create $block ${name}_net]
            [$inst findITerm [expr {[lindex $args 0] ? "L_HI" : "L_LO"}]] connect $net
            lappend added $name
            return $net
        }
    }
    error "eco: unknown net reference $kind"
}

proc eco_cell {name master} {
    global block db added
    odb::dbInst_create $block [$db findMaster $master] $name
    lappend added $name
}

proc eco_connect {name pin kind args} {
    global block touched
    set net [resolve $kind {*}$args]
    [[$block findInst $name] findITerm $pin] connect $net
    lappend touched [$net getName]
}

proc eco_endpoint {name pin kind args} {
    global block touched freed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no endpoint $name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend freed [$old getName]
        lappend touched [$old getName]
        $iterm disconnect
    }
    set net [resolve $kind {*}$args]
    $iterm connect $net
    lappend touched [$net getName]
}

# The added register is the scan twin of its synthesized flop. With
# ECO_REGISTER_CLOCK = nearest, its clock and scan chain wait until it is
# placed (join_nearest_registers).
proc eco_register {name master q_net kind args} {
    global block db added touched chain_inserts neighbour late_registers
    regsub {^sg13g2_} $master sg13g2_s twin
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    lappend added $name
    set q [$block findNet $q_net]
    if {$q eq "NULL"} { set q [odb::dbNet_create $block $q_net] }
    if {[net_driver $q] ne "NULL"} { error "eco: the output net $q_net of $name already has a driver" }
    [$inst findITerm Q] connect $q
    [$inst findITerm RESET_B] connect [resolve $kind {*}$args]
    lappend touched $q_net [[[$inst findITerm RESET_B] getNet] getName]
    if {$::register_clock eq "nearest"} {
        lappend late_registers $name
        return
    }
    join_register $inst $neighbour
}

proc join_register {inst neighbour} {
    global touched chain_inserts
    set q_net [[[$inst findITerm Q] getNet] getName]
    foreach pin {CLK SCE} {
        set net [[$neighbour findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        lappend touched [$net getName]
    }
    set scan_in [$neighbour findITerm SCD]
    set previous [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SCD] connect $previous
    $scan_in connect [[$inst findITerm Q] getNet]
    lappend touched [$previous getName] $q_net
    lappend chain_inserts [list [$inst getName] [$neighbour getName]]
}

# Each placed register joins the clock and chain of the nearest start
# register of its own unit on the free clock.
proc join_nearest_registers {} {
    global block locations late_registers touched
    if {![llength $late_registers]} return
    set units [lsort -unique [lmap name $late_registers { lindex [split $name .] 0 }]]
    set candidates {}
    foreach candidate [$block getInsts] {
        set candidate_name [$candidate getName]
        if {![dict exists $locations $candidate_name]} continue
        if {[lindex [split $candidate_name .] 0] ni $units} continue
        if {![string match sg13g2_sdf* [[$candidate getMaster] getName]] || ![free_clock $candidate]} continue
        lappend candidates [list $candidate [lindex [split $candidate_name .] 0] {*}[$candidate getLocation]]
    }
    foreach name $late_registers {
        set inst [$block findInst $name]
        set unit [lindex [split $name .] 0]
        lassign [$inst getLocation] x y
        set best NULL
        set best_distance 0
        foreach entry $candidates {
            lassign $entry candidate candidate_unit cx cy
            if {$candidate_unit ne $unit || ![has_room $candidate CLK]} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} { error "eco: no start register of $unit on the free clock" }
        join_register $inst $best
        puts [format "eco register %s: clock and chain of %s, %.1f um away" $name [$best getName] [um $best_distance]]

        # The reset comes from the nearest leaf of the same reset tree
        set reset [[$inst findITerm RESET_B] getNet]
        set source [reset_source $reset]
        set ranked [lsort -real -index 0 [lmap entry $candidates {
            lassign $entry candidate candidate_unit cx cy
            list [expr {abs($cx - $x) + abs($cy - $y)}] $candidate
        }]]
        foreach entry [lrange $ranked 0 39] {
            set leaf [[[lindex $entry 1] findITerm RESET_B] getNet]
            if {$leaf eq $reset || ![has_room [lindex $entry 1] RESET_B] || [reset_source $leaf] ne $source} continue
            [$inst findITerm RESET_B] disconnect
            [$inst findITerm RESET_B] connect $leaf
            lappend touched [$leaf getName]
            break
        }
    }
}

# A register's clock or reset net can take one more load
# within the Liberty fanout limit of 8
proc has_room {inst pins} {
    foreach pin $pins {
        if {[llength [[[$inst findITerm $pin] getNet] getITerms]] > 8} { return 0 }
    }
    return 1
}

# A register on the free clock has no clock gate between it and the root,
# however many tree buffers lie between
proc free_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 1 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} { return 0 }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return 1 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Driver at the root of a reset net through buffers and inverters, with the
# number of inversions
proc reset_source {net} {
    set inversions 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return [list [$net getName] [expr {$inversions % 2}]] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            return [list [$inst getName] [expr {$inversions % 2}]]
        }
        set net [[$inst findITerm A] getNet]
    }
}

set chain_inserts {}
set late_registers {}
source $changes
global_connect

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# A net that the changes left without a load goes with its driver, and so
# on towards the registers. Antenna diodes are no load. Registers, clock
# gates, macros and ports stay.
set removed {}
set queue $freed
while {[llength $queue]} {
    set net   [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
            lappend diodes [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} continue
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|s?lgcp|sighold)} $master]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || $iterm eq $driver || [$input getSigType] in {POWER GROUND}} continue
            lappend touched [$input getName]
            lappend queue [$input getName]
        }
        lappend removed "[$inst getName] $master"
        odb::dbInst_destroy $inst
    }
    foreach diode $diodes {
        lappend removed "[$diode getName] $diode_cell"
        odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# The new cells are placed for the least wire length among the start
# cells, which stand fixed meanwhile, and are then legalized with every
# start cell locked. Spreading is left to legalization, since the cells are
# few.
foreach name $added {
    set inst [$block findInst $name]
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $locations [$inst getName]] || ![$inst isPlaced]} continue
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus FIRM
}
global_placement -skip_nesterov_place
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
set start_locations [dict create]
foreach name $added {
    dict set start_locations $name [[$block findInst $name] getLocation]
}

# Every start cell is locked while the new cells are legalized, and keeps
# its own status after.
proc legalize_new_cells {} {
    global block locations
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $locations [$inst getName]] || ![$inst isPlaced]} continue
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach entry $held {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    check_placement
}

legalize_new_cells
join_nearest_registers
set displacement 0.0
foreach name $added {
    set inst [$block findInst $name]
    lassign [dict get $start_locations $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set displacement [expr {max($displacement, [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]])}]
}
puts [format "eco placement: %d cells added, %d removed, largest displacement %.1f um" \
          [llength $added] [llength $removed] $displacement]

# ----------------------------------------------------------------------------
# Timing repair of the changes
# ----------------------------------------------------------------------------
# The new nets are estimated from the placement, every other net keeps
# sign-off's parasitics. Repair may size the new cells and buffer the nets
# that the changes touched, and nothing else: start cells and untouched
# nets are held for it.
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
    }
}
set touched [lsort -unique $touched]
set open_nets [dict create]
foreach name $touched { dict set open_nets $name 1 }
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $locations [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}

# Repair moves cells along late paths unless they are locked, and it moved
# two start buffers by one site. Start cells stay locked until the new
# cells are legalized.
set held_places {}
foreach inst [$block getInsts] {
    if {![dict exists $locations [$inst getName]] || ![$inst isPlaced]} continue
    lappend held_places [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
foreach net [$block getNets] {
    if {[dict exists $open_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts [format "eco timing before repair: wns %.3f tns %.3f hold_fast %.3f" [sta::worst_slack -max -corner slow] \
          [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 8 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
# The routed and extracted paths to clockgate$_269 came 0.07 ns below the
# estimate that repair aimed at, and sign-off reads long wires slower than
# the flow's extraction, so repair aims well above zero.
set eco_setup_margin 0.25
set eco_hold_margin  0.05

repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $eco_setup_margin

# The late input of the path list comes over a long wire of the released
# layout, which the changes do not touch. The nets along the paths that
# still miss the margin at a changed endpoint are opened for buffering, and
# their start cells stay as they are. A net joins the rerouted ones only
# where repair connects a new cell to it.
# With endpoints ahead of the registers (ECO_LATE_PATHS = through), a path
# counts when it passes a new cell.
proc late_path_nets {endpoints slack} {
    global block added
    set through [expr {[info exists ::env(ECO_LATE_PATHS)] && $::env(ECO_LATE_PATHS) eq "through"}]
    set names {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 4 \
                          -slack_max $slack -sort_by_slack] {
        set end [get_full_name [$path_end pin]]
        if {$through} {
            set passes 0
            foreach pin [[$path_end path] pins] {
                set name [get_full_name $pin]
                if {[string range $name 0 [expr {[string last / $name] - 1}]] in $added} {
                    set passes 1
                    break
                }
            }
            if {!$passes} continue
        } elseif {[string range $end 0 [expr {[string last / $end] - 1}]] ni $endpoints} continue
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            set split [string last / $name]
            if {$split < 0} continue
            set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            lappend names [$net getName]
        }
    }
    return [lsort -unique $names]
}

set endpoints [lsort -unique [concat [endpoint_names $changes eco_endpoint] $added]]
for {set round 1} {$round <= 3} {incr round} {
    set opened 0
    foreach name [late_path_nets $endpoints $eco_setup_margin] {
        if {[dict exists $open_nets $name]} continue
        set net [$block findNet $name]
        if {![$net isDoNotTouch]} continue
        $net setDoNotTouch 0
        dict set open_nets $name 1
        incr opened
    }
    puts "eco late paths, round $round: $opened nets of the released layout opened for buffering"
    if {$opened == 0} break
    repair_timing -setup -setup_margin $eco_setup_margin
    puts [format "eco timing after round %d: wns %.3f" $round [sta::worst_slack -max -corner slow]]
}
set before_hold [instance_names]
repair_timing -hold -hold_margin $eco_hold_margin
note_hold_cells $build_dir/reports/hold_cells.txt [new_hold_buffers $before_hold]
puts [format "eco timing after repair: wns %.3f tns %.3f hold_fast %.3f" [sta::worst_slack -max -corner slow] \
          [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 4 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# Cells that repair added join the changes, with their nets
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] || $name in $added} continue
    lappend repaired $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
    }
}
set added [concat $added $repaired]
legalize_new_cells
foreach entry $held_places {
    lassign $entry inst status
    $inst setPlacementStatus $status
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations $name]} continue
    if {[$inst getLocation] ne [dict get $locations $name]} {
        incr moved
        puts "eco moved: $name [[$inst getMaster] getName] [$inst getPlacementStatus] from [dict get $locations $name] to [$inst getLocation]"
    }
}
puts [format "eco repair: %d cells added by repair, %d start cells moved" [llength $repaired] $moved]
if {$moved > 0} { error "eco: legalization moved $moved cells of the released layout" }

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set rerouted {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
puts "eco routing: [llength $rerouted] nets routed again"

set congestion_file $build_dir/reports/eco_congestion.rpt
file delete $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
set overflow [congestion_count $congestion_file]
detailed_route \
    -output_drc $build_dir/reports/eco_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -droute_end_iter 64 \
    -or_seed 1
set markers [count_markers $build_dir/reports/eco_route_drc.rpt]

# Written ahead of extraction, which drops the router's patches.
write_db $build_dir/5_route.odb

# ----------------------------------------------------------------------------
# Change record
# ----------------------------------------------------------------------------
set channel [open $log_file w]
foreach name $added { puts $channel "added    $name [[[$block findInst $name] getMaster] getName]" }
foreach entry $removed { puts $channel "removed  $entry" }
foreach entry $chain_inserts { puts $channel "chain    [lindex $entry 0] ahead of [lindex $entry 1]" }
foreach name $rerouted { puts $channel "rerouted $name" }
close $channel

time_extracted_wires $rcx_rules
stage_report 5_route [list router_drc $markers overflow $overflow cells_added [llength $added] \
                            cells_removed [llength $removed] cells_moved $moved nets_rerouted [llength $rerouted] \
                            window_density [format %.3f $window_density] window_congested $congested \
                            before_wns [format %.3f [lindex $before 0]] before_hold_fast [format %.3f [lindex $before 2]]]
