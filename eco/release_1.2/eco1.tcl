# Lohja-DEMOD clearing snapshot ECO

source flow/load.tcl
source flow/repair.tcl
load_stage $::env(INPUT_DB)
set ::clock_tree_built 1
set step $::env(ECO1_STEP)
set mode $::env(ECO1_MODE)
read_mode $mode
if {$mode eq "func"} {
    read_sdc eco/clearing_snapshot.sdc
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set work $::env(ECO1_DIR)
file mkdir $work

proc figure {text} {
    puts "eco1: $text"
}

proc slack_figures {label} {
    foreach corner {ss ff} {
        figure [format "%s, %s at %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $::mode $corner \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
}

proc worst_slacks {} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
    set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]],
                        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]])}]
    list $setup $hold
}

proc is_physical {inst} {
    regexp {__(tapvpwrvgnd|fill|decap|diode)} [[$inst getMaster] getName]
}

proc is_diode {iterm} {
    string match *__diode_* [[[$iterm getInst] getMaster] getName]
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Note every cell's master and place and every net's pins, to find what an edit touches.
proc note_layout {} {
    set ::cells_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::cells_before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }
    set ::nets_before {}
    foreach net [[ord::get_db_block] getNets] {
        dict set ::nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
}

proc unchanged {inst} {
    expr {[dict exists $::cells_before [$inst getName]] &&
          [dict get $::cells_before [$inst getName]] eq [list [$inst getMaster] [$inst getLocation]]}
}

proc changed_nets {} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[unchanged $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set changed [$iterm getNet] 1
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $::nets_before [$net getName]] ||
            [dict get $::nets_before [$net getName]] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
            dict set changed $net 1
        }
    }
    dict keys $changed
}

# Hold every start cell and every net but the patch's, so that the resizer buffers and sizes
# only the patch. The patch nets are those whose pins changed since release 1.1.
proc hold_all_but_patch {patch} {
    set ::held_objects {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isDoNotTouch] && [$net getName] ni $patch} {
            $net setDoNotTouch 1
            lappend ::held_objects $net
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isDoNotTouch] && [dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend ::held_objects $inst
        }
    }
}

proc release_all {} {
    foreach object $::held_objects {
        $object setDoNotTouch 0
    }
}

# Legalize the new cells in free sites with every other cell locked.
proc place_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Route in detail. A new cell set beside an unchanged one can leave that one's pin without an
# access point (DRT-1231). The wires of the nets named are then removed and the route runs
# again, at most three times.
proc route_detail {work} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $work/route_drc.rpt -verbose 1 \
                               -droute_end_iter $::env(ECO1_ROUTE_ITERATIONS)} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            set channel [open $work/route_drc.rpt]
            set violations [regexp -all {violation type} [read $channel]]
            close $channel
            if {$violations > 0} {
                error "eco1: $violations routing violations remain after $::env(ECO1_ROUTE_ITERATIONS) iterations,\
                    see $work/route_drc.rpt"
            }
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {[llength $pins] == 0} {
            error $message
        }
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
                error "eco1: pin $pin named by the router is not in the database"
            }
            figure "route attempt $attempt: $pin has no access point, wires of [$net getName] removed"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    error "eco1: the detailed route failed three times for pins without access points"
}

# Give each clock net a copy of its wire whose first path is FIXED, which the detailed router
# leaves alone, and keep the original aside. The copy opens with the first segment of the wire
# drawn again. The decoder's opcodes are 0 for a path, 4 for a point, 11 for a rule and 12 for
# the end.
proc hold_clock_wires {} {
    set block [ord::get_db_block]
    set held {}
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
            continue
        }
        $decoder begin $wire
        set layer ""
        set points {}
        while {[llength $points] < 2} {
            set opcode [$decoder next]
            if {$opcode == 12} {
                break
            } elseif {$opcode == 0} {
                set layer [$decoder getLayer]
                set points {}
            } elseif {$opcode == 4 && $layer ne ""} {
                lappend points [$decoder getPoint]
            } elseif {$opcode == 11} {
                continue
            } else {
                set layer ""
                set points {}
            }
        }
        if {[llength $points] < 2} {
            continue
        }
        $wire detach
        set copy [odb::dbWire_create $net]
        $encoder begin $copy
        $encoder newPath $layer FIXED
        $encoder addPoint {*}[lindex $points 0]
        $encoder addPoint {*}[lindex $points 1]
        $encoder end
        $copy append $wire
        lappend held $net $wire
    }
    return $held
}

proc release_clock_wires {held} {
    foreach {net wire} $held {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
    }
}

# Route the changed nets globally and then in detail, with the nets whose li1 and met1 wires
# cross a new or moved cell. Clock nets keep their wires through the global route, since the
# global router removes the wires of every net that it routes again, except the leaf nets that
# gained a new flop. A leaf net whose met1 wire crosses a new cell is routed again in detail, in its
# old guides. Held fixed, such leaf wires left 37 shorts and 6 spacing violations with the patch's
# nets beside the counter flops after eight iterations of the router.
proc reroute_changed {work label} {
    set block [ord::get_db_block]
    set changed [changed_nets]
    set kept {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [set wire [$net getWire]] ne "NULL" &&
            $net ni $changed} {
            $wire detach
            lappend kept $net $wire
        }
    }
    clock_rules off
    global_route -end_incremental -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
        -congestion_report_file $work/congestion_$label.rpt
    clock_rules on
    foreach {net wire} $kept {
        $wire attach $net
    }

    # Add the nets whose low wires cross a changed cell.
    set grid [expr {round(10 * $::dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[unchanged $inst]} {
            continue
        }
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $grid}]} {$x <= [$box xMax] / $grid} {incr x} {
            for {set y [expr {[$box yMin] / $grid}]} {$y <= [$box yMax] / $grid} {incr y} {
                dict lappend boxes $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set reroute {}
    foreach net $changed {
        dict set reroute $net 1
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $reroute $net] || [set wire [$net getWire]] eq "NULL"} {
            continue
        }
        $iterator begin $wire
        set blocking 0
        while {!$blocking && [$iterator getNextPath $path]} {
            while {!$blocking && [$iterator getNextShape $shape]} {
                if {[[$shape cget -layer] getName] ni {li1 mcon met1}} {
                    continue
                }
                set box [$shape cget -shape]
                for {set x [expr {[$box xMin] / $grid}]} {!$blocking && $x <= [$box xMax] / $grid} {incr x} {
                    for {set y [expr {[$box yMin] / $grid}]} {!$blocking && $y <= [$box yMax] / $grid} {incr y} {
                        if {![dict exists $boxes $x,$y]} {
                            continue
                        }
                        foreach cell [dict get $boxes $x,$y] {
                            lassign $cell x1 y1 x2 y2
                            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                                set blocking 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$blocking} {
            dict set reroute $net 1
        }
    }
    figure "$label: [llength $changed] changed nets and [expr {[dict size $reroute] - [llength $changed]}]\
        nets over changed cells routed again"
    foreach net [dict keys $reroute] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set ::rerouted [concat $::rerouted [lmap net [dict keys $reroute] {$net getName}]]

    set held [hold_clock_wires]
    route_detail $work
    release_clock_wires $held
}

# Diodes that a gate needs for a side-area ratio with 30% to spare, as the closing stage counts
# them: one diode_2 raises the limit from 400 to about 2,774 and each further one by 174. A gate
# that needs more than four is a fault of the patch's wiring, which the repeater trees should have
# kept short.
proc diodes_needed {ratio} {
    set count [expr {max(1, int(ceil((($ratio * 1.3 - 2609.0) / 400.0 + 0.0225) / 0.4347)))}]
    if {$count > 4} {
        error "eco1: an antenna ratio of $ratio would need $count diodes"
    }
    return $count
}

# Read the gates over an antenna ratio from a check_antennas report.
proc antenna_gates {report} {
    set gates {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {ratio:\s+([\d.]+)\s*$} $line -> ratio]} {
        } elseif {[regexp {Required ratio:\s+([\d.]+) \(([^)]*)\) \(VIOLATED\)} $line -> required kind]} {
            if {![dict exists $gates $pin] || [dict get $gates $pin] < $ratio} {
                dict set gates $pin $ratio
            }
        }
    }
    close $channel
    return $gates
}

# Route the patch and mend its antennas, up to three rounds, each routing only its own nets
# again. Then fill again.
proc finish_patch {work label} {
    set block [ord::get_db_block]
    reroute_changed $work $label
    for {set round 1} {$round <= 3} {incr round} {
        check_antennas -report_file $work/antennas_${label}_$round.rpt
        set gates [antenna_gates $work/antennas_${label}_$round.rpt]
        figure "$label, antenna round $round: [dict size $gates] gates over a ratio"
        if {[dict size $gates] == 0} {
            break
        }
        if {$round == 3} {
            error "eco1: [dict size $gates] gates stay over an antenna ratio after two rounds of diodes"
        }
        global_route -start_incremental -allow_congestion
        note_layout
        dict for {pin ratio} $gates {
            set iterm [$block findITerm $pin]
            lassign [$iterm getAvgXY] found x y
            for {set index 0} {$index < [diodes_needed $ratio]} {incr index} {
                set diode [new_cell sky130_fd_sc_hd__diode_2 eco1_diode_${label}_${round}_[incr ::diodes]]
                $diode setLocation [expr {round($x)}] [expr {round($y)}]
                $diode setPlacementStatus PLACED
                [$diode findITerm DIODE] connect [$iterm getNet]
            }
        }
        place_new_cells
        reroute_changed $work ${label}_antenna_$round
    }
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement -verbose
}

# Find the net of a signal's repeater tree whose driver lies nearest to a point. The tree is the
# net and every net that buffers or delay cells drive from it, at any depth.
proc nearest_tree_net {net x y} {
    set best $net
    set best_distance 1e18
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [$current getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $current
                set best_distance $distance
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_\d+$} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && $output ne $current} {
                    lappend pending $output
                }
            }
        }
    }
    return $best
}

proc flop_index {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "\$" [$inst getName]] > 0} {
            dict set flops [string map {\\ {}} [lindex [split [$inst getName] "\$"] 0]] $inst
        }
    }
    return $flops
}

proc find_flop {stem} {
    if {![dict exists $::flops $stem]} {
        error "eco1: register $stem is not in the database"
    }
    dict get $::flops $stem
}

# Find the database net of a patch connection. An input port's net stands for the net behind
# its input buffer, where the released logic reads it.
proc patch_net {key} {
    lassign $key kind name
    set block [ord::get_db_block]
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        q {
            set net [[[find_flop $name] findITerm Q] getNet]
            if {$net eq "NULL"} {
                error "eco1: register $name has no output net"
            }
            return $net
        }
        db {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            }
            if {$net eq "NULL"} {
                error "eco1: net $name is not in the database"
            }
            if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
                while 1 {
                    set loads [lmap iterm [$net getITerms] {expr {[is_diode $iterm] ? [continue] : $iterm}}]
                    if {[llength $loads] != 1 ||
                        ![regexp {__(buf|clkbuf|dlygate|dlymetal)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                        break
                    }
                    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
                }
                if {[llength [$net getBTerms]] > 0} {
                    error "eco1: input port net $name has no input buffer"
                }
            }
            return $net
        }
        default {
            error "eco1: unknown patch connection $key"
        }
    }
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_cell {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco1: cell $master is not in the libraries"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    incr ::cells_added
    dict incr ::added_masters [string map {sky130_fd_sc_hd__ {}} $master]
    return $inst
}

# Remove the cells that no load reads any longer, from the nets that the edit left without
# loads back through their cones. Diodes on such a net go with it.
proc sweep_dead {nets} {
    set block [ord::get_db_block]
    set removed 0
    set pending $nets
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads 0
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[is_diode $iterm]} {
                lappend diodes [$iterm getInst]
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || [is_physical $driver] || [[$driver getMaster] isBlock] ||
            [string first "\$" [$driver getName]] > 0} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set driver ""
            }
        }
        if {$driver eq ""} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend pending [$iterm getNet]
            }
        }
        dict incr ::removed_masters [string map {sky130_fd_sc_hd__ {}} [[$driver getMaster] getName]]
        lappend ::removed_names [$driver getName]
        odb::dbInst_destroy $driver
        incr removed
        foreach diode $diodes {
            lappend ::removed_names [$diode getName]
            odb::dbInst_destroy $diode
            incr removed
        }
        odb::dbNet_destroy $net
    }
    return $removed
}

# Read the chains that the scan stitching wrote.
proc read_chains {path} {
    set chains {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index domain length]} {
            set current $index
            dict set chains $index domain $domain
            dict set chains $index flops {}
        } elseif {$line ne "" && ![string match "#*" $line]} {
            dict with chains $current {
                lappend flops $line
            }
        }
    }
    close $channel
    return $chains
}

proc write_chains {chains path source} {
    set channel [open $path w]
    puts $channel "# Generated by flow/eco1.tcl from $source, with the ECO's registers joined."
    puts $channel "# chain INDEX DOMAIN LENGTH, then its flops from scan_in\[INDEX\] to scan_out\[INDEX\]"
    dict for {index chain} $chains {
        puts $channel "chain $index [dict get $chain domain] [llength [dict get $chain flops]]"
        foreach name [dict get $chain flops] {
            puts $channel $name
        }
    }
    close $channel
}

# Join a new register to the chains of its domain, after the nearest register that is not the
# last of its chain, on that register's scan enable.
proc join_chain {chains flop domains} {
    set block [ord::get_db_block]
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 1e18
    dict for {index chain} $chains {
        if {[dict get $chain domain] ni $domains} {
            continue
        }
        set names [dict get $chain flops]
        for {set position 0} {$position < [llength $names] - 1} {incr position} {
            set inst [$block findInst [lindex $names $position]]
            if {$inst eq "NULL"} {
                error "eco1: chain register [lindex $names $position] is not in the database"
            }
            lassign [$inst getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best [list $index $position $inst]
                set best_distance $distance
            }
        }
    }
    lassign $best index position neighbour
    set next [$block findInst [lindex [dict get $chains $index flops] $position+1]]
    set link [[$next findITerm SCD] getNet]
    connect_pin $flop SCD $link
    connect_pin $flop SCE [[$neighbour findITerm SCE] getNet]
    connect_pin $next SCD [[$flop findITerm Q] getNet]
    set names [linsert [dict get $chains $index flops] $position+1 [$flop getName]]
    dict set chains $index flops $names
    figure [format "%s joins chain %d after %s, %.1f um away" [$flop getName] $index [$neighbour getName] \
        [expr {$best_distance / $::dbu}]]
    return $chains
}

# Time the routed wires as extracted in the session before.
if {$step ne "final"} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(ECO1_SPEF_DIR)/$corner.spef
    }
}
set ::rerouted {}
set ::cells_added 0
set ::added_masters {}
set ::removed_masters {}
set ::removed_names {}

if {$step eq "edit"} {
    slack_figures "start"
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        > $work/start_${mode}_setup.rpt
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        > $work/start_${mode}_hold.rpt

    # Take the fill out, keeping the taps, and note the layout as the start.
    remove_fillers
    global_route -start_incremental -allow_congestion
    note_layout
    set ::start_cells $::cells_before
    set ::start_nets $::nets_before
    set ::flops [flop_index]

    # Create the new registers beside their neighbours, on the neighbours' clock leaf, reset
    # and scan enable. Both leaves hang below gates whose enable is tied high.
    set eco_new_flops {}
    set eco_flop_pins {}
    set eco_cells {}
    source $::env(ECO1_PATCH)
    set neighbours {
        u_ring_node/snapshot_clear u_ring_node/snapshot_request
        u_core_registers/clear_held u_core_registers/snapshot_acknowledge
    }
    set scan_masters {dfrtp_1 sdfrtp_1 dfstp_1 sdfstp_1}
    set new_flops {}
    foreach entry $eco_new_flops {
        lassign $entry master name output pins
        set register [lindex [split $name "\$"] 0]
        set neighbour [find_flop [dict get $neighbours $register]]
        set scan_master sky130_fd_sc_hd__[dict get $scan_masters [string map {sky130_fd_sc_hd__ {}} $master]]
        set flop [new_cell $scan_master $name]
        $flop setLocation {*}[$neighbour getLocation]
        $flop setPlacementStatus PLACED
        foreach pin {CLK RESET_B} {
            connect_pin $flop $pin [[$neighbour findITerm $pin] getNet]
        }
        set net [$block findNet $output]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $output]
        }
        connect_pin $flop Q $net
        dict set ::flops $register $flop
        lappend new_flops $flop $pins
        figure "$name ([string map {sky130_fd_sc_hd__ {}} $scan_master]) beside [$neighbour getName] on\
            [[[$neighbour findITerm CLK] getNet] getName]"
    }
    foreach {flop pins} $new_flops {
        foreach {pin key} $pins {
            connect_pin $flop $pin [patch_net $key]
        }
    }

    # Copy the cones of the changed ring node registers and of the core's flag register.
    foreach entry $eco_cells {
        lassign $entry master name pins
        set inst [new_cell $master $name]
        foreach {pin key} $pins {
            connect_pin $inst $pin [patch_net $key]
        }
    }
    set dead {}
    foreach entry $eco_flop_pins {
        lassign $entry register pin key
        set flop [find_flop $register]
        lappend dead [[$flop findITerm $pin] getNet]
        connect_pin $flop $pin [patch_net $key]
    }
    figure "[llength $eco_cells] cells copied from the patched netlist, [llength $eco_flop_pins] register pins rewired"

    # Put a clear term in front of each counter bit. Counter i restarts from its own event
    # of the take cycle, which counts only if the data path ran in the cycle before, but for
    # the byte counter.
    set events {blank_event[0] blank_event[1] blank_event[2] align_error_event[0] align_error_event[1]
                align_error_event[2] discard_event[0] discard_event[1] discard_event[2] drop_event
                group_event frame_event byte_event}
    set clear [new_cell sky130_fd_sc_hd__and3b_1 eco1_clear_now]
    connect_pin $clear A_N [patch_net {db snapshot_acknowledge}]
    connect_pin $clear B [patch_net {db u_core_registers/snapshot_request_sync}]
    connect_pin $clear C [patch_net {db u_core_registers/clear_held}]
    set clear_net [odb::dbNet_create $block eco1_clear_now]
    connect_pin $clear X $clear_net
    $clear setLocation {*}[[find_flop u_core_registers/snapshot_acknowledge] getLocation]
    $clear setPlacementStatus PLACED
    set run_previous [patch_net {db u_core_registers/run_previous}]
    for {set counter 0} {$counter < 13} {incr counter} {
        set event [patch_net [list db [lindex $events $counter]]]
        set first [find_flop "u_core_registers/counters\[[expr {16 * $counter}]\]"]
        if {$counter < 12} {
            set counts [new_cell sky130_fd_sc_hd__and2_1 eco1_counts_$counter]
            connect_pin $counts A $event
            connect_pin $counts B $run_previous
            set event [odb::dbNet_create $block eco1_counts_$counter]
            connect_pin $counts X $event
            $counts setLocation {*}[$first getLocation]
            $counts setPlacementStatus PLACED
        }
        for {set bit 0} {$bit < 16} {incr bit} {
            set index [expr {16 * $counter + $bit}]
            set flop [find_flop "u_core_registers/counters\[$index\]"]
            set data [[$flop findITerm D] getNet]
            if {$bit == 0} {
                set term [new_cell sky130_fd_sc_hd__mux2_1 eco1_clear_$index]
                connect_pin $term A0 $data
                connect_pin $term A1 $event
                connect_pin $term S $clear_net
                set output X
            } else {
                set term [new_cell sky130_fd_sc_hd__nor2b_1 eco1_clear_$index]
                connect_pin $term A $clear_net
                connect_pin $term B_N $data
                set output Y
            }
            set next [odb::dbNet_create $block eco1_counter_next_$index]
            connect_pin $term $output $next
            connect_pin $flop D $next
            $term setLocation {*}[$flop getLocation]
            $term setPlacementStatus PLACED
        }
    }
    figure "clear terms on 208 counter bits"

    # Start each copied cell at the registers that its module's cones feed, and each input of a
    # new cell on the net of its signal's repeater tree nearest to it. The released repeaters
    # then carry the long wires, as they did for the cones that the patch replaces.
    foreach module {u_ring_node u_core_registers} {
        set x 0.0
        set y 0.0
        set count 0
        foreach entry [concat $eco_flop_pins $eco_new_flops] {
            set register [lindex [split [lindex $entry [expr {[llength $entry] == 3 ? 0 : 1}]] "\$"] 0]
            if {[string match $module/* $register]} {
                lassign [[find_flop $register] getLocation] flop_x flop_y
                set x [expr {$x + $flop_x}]
                set y [expr {$y + $flop_y}]
                incr count
            }
        }
        dict set centres $module [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
    foreach entry $eco_cells {
        set inst [$block findInst [lindex $entry 1]]
        regexp {^eco1_(u_[a-z_]+?)__} [$inst getName] -> module
        $inst setLocation {*}[dict get $centres $module]
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $::cells_before [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" ||
                ![dict exists $::nets_before [$net getName]]} {
                continue
            }
            set nearest [nearest_tree_net $net $x $y]
            if {$nearest ne $net} {
                $iterm disconnect
                $iterm connect $nearest
                incr moved
            }
        }
    }
    figure "$moved inputs of new cells moved to a nearer net of their repeater tree"

    # Then set each copied cell at the middle of the cells that it connects to, in three passes,
    # so that the cells inside a cone spread between its inputs and its register. Started at one
    # point, the 163 cells of the ring node's cones left 2,312 routing violations after two
    # iterations of the router, against 691 when spread.
    for {set pass 1} {$pass <= 3} {incr pass} {
        foreach entry $eco_cells {
            set inst [$block findInst [lindex $entry 1]]
            set x 0.0
            set y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                if {[set net [$iterm getNet]] eq "NULL" || [$net isSpecial]} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[set other_inst [$other getInst]] eq $inst} {
                        continue
                    }
                    lassign [$other_inst getLocation] other_x other_y
                    set x [expr {$x + $other_x}]
                    set y [expr {$y + $other_y}]
                    incr count
                }
            }
            if {$count > 0} {
                $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
            }
        }
    }

    # Sweep the released cells that the rewired pins no longer read.
    set removed [sweep_dead $dead]
    figure "$removed released cells swept"

    # Join the new registers to the scan chains.
    set chains [read_chains $::env(ECO1_CHAINS)]
    set chains [join_chain $chains [find_flop u_ring_node/snapshot_clear] {ring_clk}]
    set chains [join_chain $chains [find_flop u_core_registers/clear_held] {core_clk}]
    write_chains $chains $work/chains.txt $::env(ECO1_CHAINS)

    # Place the patch, then repair its slew, capacitance and fanout, and its timing in this mode
    # at both corners, with every start cell and net held.
    place_new_cells
    set patch [lmap net [changed_nets] {$net getName}]
    hold_all_but_patch $patch
    figure "[llength $patch] patch nets open to repair"
    repair_design
    place_new_cells
    repair_timing -setup -setup_margin 0.1 -hold_margin 0.05
    repair_timing -hold -hold_margin 0.05
    place_new_cells
    release_all
    slack_figures "placed patch"

    finish_patch $work edit
    slack_figures "routed patch, placement estimates for the new wires"
    set report [open $work/edit.rpt w]
    puts $report "cells added $::cells_added"
    dict for {master count} $::added_masters {
        puts $report "added $master $count"
    }
    dict for {master count} $::removed_masters {
        puts $report "removed $master $count"
    }
    puts $report "nets rerouted [llength [lsort -unique $::rerouted]]"
    foreach name $::removed_names {
        puts $report "removed cell $name"
    }
    close $report
    set ::cells_before $::start_cells
    set ::nets_before $::start_nets
    set channel [open $work/patch.txt w]
    foreach net [changed_nets] {
        puts $channel "net [$net getName]"
    }
    foreach inst [$block getInsts] {
        if {![dict exists $::start_cells [$inst getName]] && ![is_physical $inst]} {
            puts $channel "cell [$inst getName]"
        }
    }
    close $channel
    figure "$::cells_added cells added ([join [lmap {master count} $::added_masters {list $master $count}] {, }]),\
        $removed removed, [llength [lsort -unique $::rerouted]] nets routed again"
    write_db $::env(OUTPUT_DB)
    exit
}
