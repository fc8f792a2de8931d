# Lohja-DEMOD clearing snapshot ECO, repair rounds and final views

source flow/eco1.tcl

# Read the pins over a limit from a check type report. The SRAM address and mask pins are held
# to the SDC's 0.75 ns in place of the views' 0.04 ns, as at sign-off.
proc limit_violations {kind} {
    sta::redirect_string_begin
    report_check_types -$kind -violators
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name limit value]} {
            continue
        }
        if {$kind eq "max_slew" && [regexp {/u_macro/(addr|wmask)} $name] && $value <= 0.75} {
            continue
        }
        dict set found $name [list $value $limit]
    }
    return $found
}

# Find the net of a signal's repeater tree whose driver lies nearest to a point, through the
# released buffers and delay cells only.
proc nearest_released_net {net x y} {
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
            if {[$iterm isInputSignal] && [dict exists $::start_cells [$inst getName]] &&
                [regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_\d+$} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && $output ne $current} {
                    lappend pending $output
                }
            }
        }
    }
    return $best
}

# Legalize the cells that the repair added or resized, with every other cell locked.
proc place_changed_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc hold_nets_but_patch {patch} {
    set ::held_objects {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isDoNotTouch] && [$net getName] ni $patch} {
            $net setDoNotTouch 1
            lappend ::held_objects $net
        }
    }
}

# Repair the routed patch in one mode at both corners, on its extracted wires, with buffers on
# the patch nets only.
if {$step eq "repair"} {
    slack_figures "routed patch"
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        > $work/routed_${mode}_setup.rpt
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        > $work/routed_${mode}_hold.rpt
    lassign [worst_slacks] setup hold
    set slews [limit_violations max_slew]
    set capacitances [limit_violations max_capacitance]
    figure "$mode: [dict size $slews] slew and [dict size $capacitances] capacitance pins over their limits"

    # Find the inputs of copied cells that the edit tied to their own cell's output. The edit's
    # search of the repeater trees also passed through the patch's own buffers, and tied two of
    # them to their own outputs, loops that sign-off's constrained check found in record 39. Only
    # such loops are mended: the resizer swaps commutative pins, so a pin's name need not match
    # the patch's any more, and an input merely on a patch buffer's output carries its signal.
    set ::flops [flop_index]
    set eco_new_flops {}
    set eco_flop_pins {}
    set eco_cells {}
    source $::env(ECO1_PATCH)
    set mistied {}
    foreach entry $eco_cells {
        lassign $entry master name pins
        set inst [$block findInst $name]
        foreach {pin key} $pins {
            set iterm [$inst findITerm $pin]
            if {[lindex $key 0] ni {db q} || ![$iterm isInputSignal]} {
                continue
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [$driver getInst] eq $inst} {
                lappend mistied $iterm $key
            }
        }
    }
    figure "$mode: [expr {[llength $mistied] / 2}] inputs of copied cells tied to their own output"
    if {$setup >= 0.0 && $hold >= 0.0 && [dict size $slews] == 0 && [dict size $capacitances] == 0 &&
        [llength $mistied] == 0} {
        figure "$mode: nothing to repair"
        file copy -force $::env(ECO1_PATCH_LIST) $work/patch.txt
        write_db $::env(OUTPUT_DB)
        exit
    }

    # Open the patch nets and cells of the rounds before to the resizer, and hold the rest.
    set patch {}
    set listed {}
    set ::start_cells {}
    foreach inst [$block getInsts] {
        dict set ::start_cells [$inst getName] 1
    }
    set channel [open $::env(ECO1_PATCH_LIST)]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] eq "net"} {
            lappend patch [lindex $line 1]
        } elseif {[lindex $line 0] eq "cell"} {
            dict unset ::start_cells [lindex $line 1]
        }
        if {$line ne ""} {
            dict set listed $line 1
        }
    }
    close $channel
    remove_fillers
    global_route -start_incremental -allow_congestion
    note_layout
    set session_cells $::cells_before
    set session_nets $::nets_before

    # Tie each such input again to its signal's repeater tree, searched through released cells
    # only.
    foreach {iterm key} $mistied {
        lassign [[$iterm getInst] getLocation] x y
        set net [nearest_released_net [patch_net $key] $x $y]
        $iterm disconnect
        $iterm connect $net
        figure "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] tied to [$net getName] again"
    }

    # Repair slew, capacitance and fanout on the patch's nets, as the extracted wires give them.
    # Only the nets outside the patch are held here, so a released cell on a patch net can be sized
    # or get a buffer in front of it: the resizer buffers every load of a net and stops at the
    # first one that is held (RSZ-3006). On placement estimates it saw none of the five pins that
    # the extracted wires put over the slew limit.
    hold_nets_but_patch $patch
    repair_design
    release_all
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] && [lindex [dict get $::cells_before $name] 0] ne [$inst getMaster]} {
            error "eco1: the repair resized $name of release 1.1"
        }
    }

    # Repair timing with every start cell held as well.
    hold_all_but_patch $patch
    repair_timing -setup -setup_margin 0.05 -hold_margin 0.05
    repair_timing -hold -hold_margin 0.05
    place_changed_cells
    release_all
    slack_figures "repaired patch"
    finish_patch $work repair_$mode
    figure "$mode: [llength [$block getInsts]] cells, [llength [lsort -unique $::rerouted]] nets routed again"

    # List the patch for the next round: the list of this one and what this round changed.
    set ::cells_before $session_cells
    set ::nets_before $session_nets
    foreach net [changed_nets] {
        dict set listed "net [$net getName]" 1
    }
    foreach inst [$block getInsts] {
        if {![dict exists $session_cells [$inst getName]] && ![is_physical $inst]} {
            dict set listed "cell [$inst getName]" 1
        }
    }
    set channel [open $work/patch.txt w]
    puts $channel [join [dict keys $listed] "\n"]
    close $channel
    write_db $::env(OUTPUT_DB)
    exit
}

# Final database, DEF, netlists and abstract of the ECO.
if {$step eq "final"} {
    # Rename each net that shares its name with a cell, since Yosys can't read a netlist in which
    # a wire and a cell have one name. The edit names the clear strobe and the event terms' nets
    # after their cells.
    set cell_names {}
    foreach inst [$block getInsts] {
        dict set cell_names [$inst getName] 1
    }
    set renamed 0
    foreach net [$block getNets] {
        if {[dict exists $cell_names [$net getName]]} {
            $net rename [$net getName]_net
            incr renamed
        }
    }
    figure "$renamed nets renamed apart from their cells"
    global_connect
    check_power_grid -net VDD
    check_power_grid -net VSS
    set prefix $::env(ECO1_FINAL)
    write_db $prefix.odb
    write_def $prefix.def
    write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*} \
        $prefix.v
    write_verilog -include_pwr_gnd ${prefix}_power.v
    write_abstract_lef -bloat_occupied_layers $prefix.lef
    figure "wrote $prefix.odb, .def, .v, _power.v and .lef"

    # Write the boxes of the layout picture, with the patch's cells apart from the rest.
    set patch_cells {}
    set channel [open $::env(ECO1_PATCH_LIST)]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] eq "cell"} {
            dict set patch_cells [lindex $line 1] 1
        }
    }
    close $channel
    set boxes [open $prefix.boxes w]
    set die [$block getDieArea]
    puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $boxes "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    set drawn 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_physical $inst]} {
            continue
        }
        set box [$inst getBBox]
        set kind [expr {[$master isBlock] ? "macro" : [dict exists $patch_cells [$inst getName]] ? "patch" : "cell"}]
        incr drawn [expr {$kind eq "patch"}]
        puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    close $boxes
    figure "wrote $prefix.boxes with $drawn cells of the patch"
    exit
}

error "eco1: unknown step $step"
