# Lohja-DEMOD hand-off views

set step $::env(HANDOFF_STEP)
set out build/handoff
set work build/flow/handoff
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# Load the cells and the SRAMs' typical views at one corner.
proc read_corner {corner} {
    global cell_libs macro_masters
    read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
    foreach master $macro_masters {
        read_liberty build/flow/views/${master}_TT_1p8V_25C.lib
    }
}

# Extract in a session of its own, since extraction drops the router's patches.
if {$step eq "extract"} {
    read_db build/flow/final.odb
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(HANDOFF_RC).calibre
    write_spef $work/parasitics/$::env(HANDOFF_CORNER).spef
    puts "handoff: extracted $::env(HANDOFF_CORNER)"
    exit
}

# Resolve a mode's SDC with all three corners loaded, so that each port budget refers to the
# register nearest the mean clock arrival at every corner. The written file sources nothing.
if {$step eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
        foreach master $macro_masters {
            read_liberty -corner $corner build/flow/views/${master}_TT_1p8V_25C.lib
        }
    }
    read_db build/flow/final.odb
    foreach corner $corners {
        read_spef -corner $corner $work/parasitics/$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp -digits 4 $work/$mode.sdc

    # Replace write_sdc's banner by a title that names the source.
    set resolved [open $work/$mode.sdc]
    set text [read $resolved]
    close $resolved
    set sdc [open $out/lohja_demod_$mode.sdc w]
    puts $sdc "# Lohja-DEMOD $mode mode for the top"
    puts $sdc "# Written by flow/handoff.tcl from constraints/$mode.sdc and constraints/common.sdc on the"
    puts $sdc "# final layout, with every port budget resolved to its reference register."
    puts -nonewline $sdc [regsub {^#+\n# Created by write_sdc\n#+\n} $text ""]
    close $sdc
    puts "handoff: wrote $out/lohja_demod_$mode.sdc"
    exit
}

# Write each corner's timing model with that corner alone loaded, so that no other corner's
# delays reach it. The SDC's port drivers are left out, because write_timing_model would add
# the clock port's driver to every arc and the top brings its own.
if {$step eq "model"} {
    set corner $::env(HANDOFF_CORNER)
    read_corner $corner
    read_db build/flow/final.odb
    read_spef $work/parasitics/$corner.spef
    set resolved [open $out/lohja_demod_func.sdc]
    set kept [open $work/model_$corner.sdc w]
    foreach line [split [read $resolved] "\n"] {
        if {![string match set_driving_cell* $line]} {
            puts $kept $line
        }
    }
    close $resolved
    close $kept
    read_sdc $work/model_$corner.sdc
    write_timing_model -library_name lohja_demod_$corner $out/lohja_demod_$corner.lib
    puts "handoff: wrote $out/lohja_demod_$corner.lib"
    exit
}

# Time one mode at one corner on the hand-off's own parasitics and SDC.
if {$step eq "timing"} {
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODE)
    read_corner $corner
    read_db build/flow/final.odb
    read_spef $work/parasitics/$corner.spef
    read_sdc $out/lohja_demod_$mode.sdc
    set report $out/timing_${mode}_$corner.rpt

    # summary
    set lines [open $report w]
    puts $lines "Lohja-DEMOD timing, mode $mode, corner $corner"
    puts $lines "parasitics lohja_demod_$corner.spef, constraints lohja_demod_$mode.sdc"
    puts $lines ""
    puts $lines [format "%-14s %10s %10s %10s" "" "wns ns" "tns ns" "violating"]
    foreach {check side} {setup max hold min} {
        puts $lines [format "summary %-6s %10.3f %10.3f %10d" $check [sta::worst_slack -$side] \
                         [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]]
    }
    puts $lines ""
    close $lines

    # worst paths of each group
    sta::redirect_file_append_begin $report
    puts "Worst setup and recovery paths, three in each group"
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    puts "Worst hold and removal paths, three in each group"
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
    sta::redirect_file_end
    puts "handoff: wrote $report"
    exit
}

# Time one mode from the hand-off's netlist, SPEF and SDC with the kit's own views and no
# database, and hold the result to the hand-off's timing report, so that an SDC that needs
# anything outside the hand-off fails here.
if {$step eq "alone"} {
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODE)
    set macros $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
    read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
    read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
    read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
    foreach master $macro_masters {
        read_lef $macros/lef/$master.lef
        read_liberty $macros/lib/${master}_TT_1p8V_25C.lib
    }
    read_verilog $out/lohja_demod.v
    link_design lohja_demod
    read_spef $out/lohja_demod_$corner.spef
    read_sdc $out/lohja_demod_$mode.sdc

    set report [open $out/timing_${mode}_$corner.rpt]
    set text [read $report]
    close $report
    set differ 0
    foreach {check side} {setup max hold min} {
        set alone [format %.3f [sta::worst_slack -$side]]
        if {![regexp "summary $check +(\\S+)" $text -> reported]} {
            puts "handoff: timing_${mode}_$corner.rpt has no $check summary"
            exit 1
        }
        puts "handoff: $mode $corner $check, from the hand-off files $alone ns, timing report $reported ns"
        if {abs($alone - $reported) > 0.0005} {
            set differ 1
        }
    }
    exit $differ
}

# List every signal port with its edge, layer, centre and place along the edge, counted from
# the south on the west and east edges and from the west on the north and south edges. The
# supply pins go to a list of their own, for the feed points of the IR report.
if {$step eq "pins"} {
    read_db build/flow/final.odb
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set unit [$block getDbUnitsPerMicron]
    set ports {}
    set supplies {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
                set layer [[$box getTechLayer] getName]
                if {[$box xMin] <= [$die xMin]} {
                    set edge west
                } elseif {[$box xMax] >= [$die xMax]} {
                    set edge east
                } elseif {[$box yMin] <= [$die yMin]} {
                    set edge south
                } elseif {[$box yMax] >= [$die yMax]} {
                    set edge north
                } else {
                    set edge inside
                }
                set entry [list $edge [expr {$edge in {west east} ? $y : $x}] [$bterm getName] \
                               [string tolower [$bterm getIoType]] $layer $x $y]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    lappend supplies $entry
                } else {
                    lappend ports $entry
                }
            }
        }
    }

    set lines [open $out/lohja_demod_pins.txt w]
    puts $lines "# Lohja-DEMOD pin order, written by flow/handoff.tcl from the final layout"
    puts $lines [format "# die %.3f x %.3f um, positions are pin centres in um from the die's south-west corner" \
                     [expr {[$die dx] / double($unit)}] [expr {[$die dy] / double($unit)}]]
    puts $lines [format "%-6s %5s %-20s %-9s %-5s %10s %10s" edge order port direction layer x y]
    foreach edge {west south east north inside} {
        set order 0
        foreach entry [lsort -real -index 1 [lsearch -all -inline -index 0 $ports $edge]] {
            lassign $entry edge along name direction layer x y
            incr order
            puts $lines [format "%-6s %5d %-20s %-9s %-5s %10.3f %10.3f" $edge $order $name $direction $layer $x $y]
        }
    }

    # List the supply pins once for each strap end, where each end has several shapes.
    puts $lines "# supply pins, one at each end of every met5 strap"
    foreach edge {west south east north inside} {
        set order 0
        set seen {}
        foreach entry [lsort -real -index 1 [lsearch -all -inline -index 0 $supplies $edge]] {
            lassign $entry edge along name direction layer x y
            if {"$name $layer $along" in $seen} {
                continue
            }
            lappend seen "$name $layer $along"
            incr order
            puts $lines [format "%-6s %5d %-20s %-9s %-5s %10.3f %10.3f" $edge $order $name $direction $layer $x $y]
        }
    }
    close $lines

    # Write the routing blockages that start at the die's corner, which make the keep-out.
    set lines [open $work/keepout.tsv w]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
            puts $lines [join [list [[$box getTechLayer] getName] [expr {[$box xMax] / double($unit)}] \
                                   [expr {[$box yMax] / double($unit)}]] "\t"]
        }
    }
    close $lines

    set lines [open $work/supply_pins.tsv w]
    foreach entry [lsort -index 2 [lsort -real -index 1 $supplies]] {
        lassign $entry edge along name direction layer x y
        puts $lines [join [list $name $edge $layer [format %.3f $x] [format %.3f $y]] "\t"]
    }
    close $lines
    puts "handoff: wrote $out/lohja_demod_pins.txt with [llength $ports] signal pins and [llength $supplies] supply pin shapes"
    exit
}

puts "handoff: unknown step $step"
exit 1
