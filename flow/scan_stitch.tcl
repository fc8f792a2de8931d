# Lohja-DEMOD scan stitching

source flow/load.tcl

set input [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : "build/scan_cts/3_global_place.odb"}]
set output [expr {[info exists ::env(OUTPUT_DB)] ? $::env(OUTPUT_DB) : "build/scan_cts/3_stitched.odb"}]
set chains_path [file join [file dirname $output] chains.txt]
load_stage $input

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open [file join [file dirname $output] scan_stitch.rpt] w]

proc note {channel text} {
    puts "scan_stitch: $text"
    puts $channel $text
}

# Follow a clock pin back through buffers, gates and muxes to its port, taking a clock
# mux's functional input.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set master [[$driver getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match *mux2* $master]} {
            set net [[$driver findITerm A0] getNet]
        } else {
            set inputs {}
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] != 1} {
                return "through [$driver getName]"
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    return "undriven"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

# Synchronizer wrappers name their first stage stage1, or stage1[N] for a bus.
proc is_first_stage {inst} {
    return [regexp {(^|/)stage1(\\?\[[0-9]+\\?\])?($|\$)} [$inst getName]]
}

proc center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Chains 0 to 7 share core_clk, and 8 to 11 take one small domain each.
set plan {core_clk {0 1 2 3 4 5 6 7} rx_clk0 {8} rx_clk1 {9} rx_clk2 {10} ring_clk {11}}

# collect the scan flops by domain
set flops_of {}
set flop_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || ![string match *df* [[$inst getMaster] getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    set domain [clock_root [$inst findITerm CLK]]
    if {![dict exists $plan $domain]} {
        error "scan_stitch: [$inst getName] has no chain domain ($domain)"
    }
    dict lappend flops_of $domain $inst
    incr flop_count
}

# Keep each synchronizer's first stage directly ahead of the stage it feeds, so that its Q
# reaches the next flop alone and no chain can end on it.
proc flop_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCE] ne "NULL"} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

set first_stages 0
dict for {domain flops} $flops_of {
    set leader {}
    foreach inst $flops {
        if {[is_first_stage $inst]} {
            set loads [flop_loads $inst]
            if {[llength $loads] != 1} {
                error "scan_stitch: synchronizer stage [$inst getName] feeds [llength $loads] flops"
            }
            dict set leader [lindex $loads 0] $inst
            incr first_stages
        }
    }
    set units {}
    foreach inst $flops {
        if {[dict exists $leader $inst]} {
            lappend units [list [dict get $leader $inst] $inst]
        } elseif {![is_first_stage $inst]} {
            lappend units [list $inst]
        }
    }
    dict set units_of $domain $units
}
note $report "$flop_count scan flops, $first_stages synchronizer first stages kept ahead of their second"

# Order a set of units as a serpentine over bands of equal height, upward or downward.
# The band height balances the hops along a band against the hops between bands.
proc serpentine {units direction} {
    if {[llength $units] == 0} {
        return {}
    }
    set xs {}
    set ys {}
    foreach unit $units {
        lassign [center [lindex $unit end]] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set y_low [tcl::mathfunc::min {*}$ys]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y_low)}]
    set band [expr {max(2.72, sqrt(3.0 * $width * $height / [llength $units]))}]
    set keyed {}
    foreach unit $units x $xs y $ys {
        set row [expr {int(($y - $y_low) / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        if {$direction eq "down"} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row $along $unit]
    }
    set ordered [lsort -real -index 1 $keyed]
    return [lmap item [lsort -integer -index 0 $ordered] {lindex $item 2}]
}

proc unit_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength $unit]
    }
    return $count
}

# Split a domain into strips of equal flop count from west to east, and run each chain up
# the west half of its strip and down the east half, so that both of its ends lie on the
# south side, where the scan ports are.
set chains {}
dict for {domain indices} $plan {
    set keyed {}
    foreach unit [dict get $units_of $domain] {
        lappend keyed [list [lindex [center [lindex $unit end]] 0] $unit]
    }
    set units [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
    set total [unit_count $units]
    set strips [llength $indices]
    set position 0
    set taken 0
    foreach index $indices strip [lsearch -all $indices *] {
        set target [expr {round(($strip + 1) * double($total) / $strips)}]
        set members {}
        while {$position < [llength $units] && $taken < $target} {
            set unit [lindex $units $position]
            lappend members $unit
            incr taken [llength $unit]
            incr position
        }
        set half [expr {[unit_count $members] / 2}]
        set west {}
        set east {}
        set count 0
        foreach unit $members {
            if {$count < $half} {
                lappend west $unit
            } else {
                lappend east $unit
            }
            incr count [llength $unit]
        }
        set order {}
        foreach unit [concat [serpentine $west up] [serpentine $east down]] {
            lappend order {*}$unit
        }
        dict set chains $index [list $domain $order]
    }
}

# Find the net that a scan input drives, past an input buffer if the flow placed one.
proc scan_input_net {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

# Replace the tie behind a scan output by the chain's last Q. The output may have buffers
# between its port and the tie, which are kept.
proc connect_scan_output {index q_net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "scan_stitch: scan_out\[$index\] has no driver to replace"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            break
        }
        set input [$inst findITerm A]
        set upstream [driver_of [$input getNet]]
        if {$upstream ne "" && [is_buffer [$upstream getInst]]} {
            set net [$input getNet]
            continue
        }
        set tie_net [$input getNet]
        $input disconnect
        $input connect $q_net
        return $tie_net
    }
    if {![string match *conb* [[$inst getMaster] getName]]} {
        error "scan_stitch: scan_out\[$index\] is driven by [$inst getName], not by a tie"
    }
    $bterm disconnect
    $bterm connect $q_net
    return $net
}

# stitch
set old_ties {}
dict for {index chain} $chains {
    lassign $chain domain order
    set previous [scan_input_net $index]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $net
        }
        set previous [$q getNet]
    }
    lappend old_ties [connect_scan_output $index $previous]
}

# Remove ties that no longer drive anything, in the order of their nets' names. Sorted as
# handles, whose text holds an address, the order changed from one run to the next.
set removed 0
set tie_nets {}
foreach net $old_ties {
    dict set tie_nets [$net getName] $net
}
foreach name [lsort [dict keys $tie_nets]] {
    set net [dict get $tie_nets $name]
    if {[$net getITermCount] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        set used 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set used 1
            }
        }
        odb::dbNet_destroy $net
        if {!$used} {
            odb::dbInst_destroy $tie
            incr removed
        }
    }
}
note $report "$removed tie cells removed"

# Check every chain end and write the chain lists, with the wire that each chain needs
# from pin to pin.
set lists [open $chains_path w]
puts $lists "# Generated by flow/scan_stitch.tcl from $input."
puts $lists "# chain INDEX DOMAIN LENGTH, then its flops from scan_in\[INDEX\] to scan_out\[INDEX\]"
dict for {index chain} [lsort -integer -stride 2 -index 0 $chains] {
    lassign $chain domain order
    set last [lindex $order end]
    if {[is_first_stage $last]} {
        error "scan_stitch: chain $index ends on synchronizer stage [$last getName]"
    }
    set pin_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    set point [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
    set wire 0.0
    foreach inst $order {
        set next [center $inst]
        set wire [expr {$wire + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
        set point $next
    }
    set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
    set wire [expr {$wire + abs([$pin_box xMin] / double($dbu) - [lindex $point 0]) \
                          + abs([$pin_box yMin] / double($dbu) - [lindex $point 1])}]
    note $report [format "chain %2d %-9s %5d flops, %7.1f mm from pin to pin, last %s" \
        $index $domain [llength $order] [expr {$wire / 1000.0}] [$last getName]]
    puts $lists "chain $index $domain [llength $order]"
    foreach inst $order {
        puts $lists [$inst getName]
    }
}
close $lists
close $report

write_db $output
