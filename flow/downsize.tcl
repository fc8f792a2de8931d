# Lohja-DEMOD downsizing after closure at global route

source flow/load.tcl
source flow/repair.tcl
load_stage $::env(INPUT_DB)
set ::clock_tree_built 1
set mode $::env(DOWNSIZE_MODE)
read_mode $mode
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set work $::env(DOWNSIZE_DIR)
set step $::env(DOWNSIZE_STEP)

proc figure {text} {
    puts "downsize: $text"
}

# Time the database on the guides that the global route stage saved in it.
estimate_parasitics -global_routing

# Print and keep the worst slacks, and append them to the stage's table.
proc slack_figures {label} {
    set channel [open $::work/figures.tsv a]
    foreach corner {ss ff} {
        set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
        dict set ::worst $corner [list $setup $hold]
        figure [format "%s, %s at %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $::mode $corner $setup $hold]
        puts $channel [join [list $label $::mode $corner [format %.3f $setup] [format %.3f $hold]] "\t"]
    }
    close $channel
}

# Read the pins over a limit from a check type report. SRAM address and mask pins count against
# the SDC's 0.75 ns, as sign-off and the closing stage count them.
proc limit_violations {kind} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -digits 4
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name limit value]} {
            continue
        }
        if {$kind eq "max_slew" && [regexp {/u_macro/(addr|wmask)} $name] && $value <= 0.75} {
            continue
        }
        dict set found $name $value
    }
    return $found
}

proc electrical_violations {} {
    set found {}
    foreach kind {max_slew max_capacitance max_fanout} {
        dict for {name value} [limit_violations $kind] {
            dict set found $kind:$name $value
        }
    }
    return $found
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_cells {net} {
    lmap iterm [$net getITerms] {[$iterm getInst] getName}
}

# Find the clock network of the mode from each clock's source port, as the clock report walks it:
# through buffers, inverters, muxes and the clock pins of the gates. Every net on the way is
# returned with every cell that has a pin on it, the registers included, so that no clock net
# sees a change.
proc clock_network {} {
    set block [ord::get_db_block]
    set todo {}
    foreach clock [get_clocks *] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend todo [$bterm getNet]
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend todo $net
        }
    }
    set nets {}
    set cells {}
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict set cells [$inst getName] $inst
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {!([regexp {__(clkbuf|buf|bufinv|clkinv|clkinvlp|inv|mux2|mux2i|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} $master]
                  || ([string match *dlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"))} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet]
                }
            }
        }
    }
    list $nets $cells
}

# Find the six Gray pointer buses: every net from a pointer register to its first synchronizer
# stage, with each cell that has a pin on one of them.
proc gray_buses {} {
    set block [ord::get_db_block]
    set sources [get_pins {g_lane?*?.u_capture/write_pointer*/Q g_lane?*?.u_frontend/read_pointer*/Q}]
    set sinks [get_pins {g_lane?*?.u_frontend/*stage1*/D g_lane?*?.u_capture/*stage1*/D}]
    set ahead {}
    foreach pin [get_fanout -from $sources -flat] {
        dict set ahead [get_full_name $pin] 1
    }
    set nets {}
    foreach pin [concat [get_fanin -to $sinks -flat] $sources] {
        if {![dict exists $ahead [get_full_name $pin]] && [lsearch -exact $sources $pin] < 0} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    set cells {}
    foreach net [dict values $nets] {
        foreach iterm [$net getITerms] {
            dict set cells [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    list $nets $cells [llength $sources] [llength $sinks]
}

# Collect each cell family's sizes. A smaller size must fit the footprint, so that legalizing
# moves nothing.
set family_sizes {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE" && [regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [$master getName] -> base size]
            && [get_lib_cells -quiet */[$master getName]] ne ""} {
            dict lappend family_sizes $base [list $size $master]
        }
    }
}

proc next_smaller {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [$master getName] -> base size]
        || ![dict exists $::family_sizes $base]} {
        return ""
    }
    set best ""
    set best_size -1
    foreach entry [dict get $::family_sizes $base] {
        lassign $entry other_size other
        if {$other_size < $size && $other_size > $best_size && [$other getWidth] <= [$master getWidth]
            && [$other getHeight] == [$master getHeight]} {
            set best $other
            set best_size $other_size
        }
    }
    return $best
}

# Estimate the output slew of the smaller size from the drive ratio, which scales the load's part
# of the transition, and allow the step only to 80% of the SDC's 0.75 ns limit. A size 0 cell is
# counted at half of size 1.
proc slew_allows {inst target} {
    regexp {_(\d+)$} [[$inst getMaster] getName] -> size
    regexp {_(\d+)$} [$target getName] -> smaller
    set ratio [expr {max($size, 0.5) / max($smaller, 0.5)}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slew [get_property [sta_pin $iterm] slew_max]
            if {[string is double -strict $slew] && $slew * $ratio > 0.6} {
                return 0
            }
        }
    }
    return 1
}

proc through_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [get_property [sta_pin $iterm] slack_max]
            if {[string is double -strict $slack]} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}

# Name the cells to undo for one path below its floor. A setup path is slowed by the downsized
# cells on it, and a hold path is sped up by downsized loads beside it, whose smaller pins unload
# the path's drivers. Where neither holds, the cells of the endpoint's fan-in cone and their loads
# are named.
proc path_culprits {end check changes} {
    set on_path {}
    set beside {}
    foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        dict set on_path [[$iterm getInst] getName] 1
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach name [net_cells [$iterm getNet]] {
                dict set beside $name 1
            }
        }
    }
    set first [expr {$check eq "max" ? $on_path : $beside}]
    set second [expr {$check eq "max" ? $beside : $on_path}]
    foreach group [list $first $second] {
        set found [lmap name [dict keys $group] {expr {[dict exists $changes $name] ? $name : [continue]}}]
        if {[llength $found] > 0} {
            return $found
        }
    }
    set found {}
    foreach cell [get_fanin -to [get_property $end endpoint] -flat -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach name [net_cells [$iterm getNet]] {
                    if {[dict exists $changes $name]} {
                        dict set found $name 1
                    }
                }
            }
        }
        if {[dict exists $changes [$inst getName]]} {
            dict set found [$inst getName] 1
        }
    }
    return [dict keys $found]
}

# Undo the changes that leave a path below its floor or a pin over a limit that was within it,
# until none does. Each change maps a cell to the master that it had before, and the changes kept
# are returned. An undone cell is never tried again. A pin over a limit names the resized cells on
# its net and the drivers of its driver, or else those within eight levels before it, since a
# slower input slew carries through buffers.
proc settle {changes label} {
    global floors under electrical_before frozen
    set block [ord::get_db_block]
    for {set round 1} {$round <= 40} {incr round} {
        # Time every net on its guide again, since a net whose pins changed master is otherwise
        # timed on a placement estimate, which left three scan hold endpoints below their floors
        # with every change undone.
        estimate_parasitics -global_routing
        set culprits {}
        set ends 0
        set below {}
        foreach corner {ss ff} {
            foreach check {max min} {
                set margin [dict get $floors $corner $check]
                foreach end [find_timing_paths -path_delay $check -corner $corner -slack_max [expr {$margin - 1e-4}] \
                                 -group_path_count 100000 -endpoint_path_count 1] {
                    set key $corner/$check/[get_full_name [get_property $end endpoint]]
                    set floor [expr {[dict exists $under $key] ? min($margin, [dict get $under $key]) : $margin}]
                    if {[get_property $end slack] >= $floor - 1e-4} {
                        continue
                    }
                    incr ends
                    lappend below "$corner $check [get_full_name [get_property $end endpoint]] [get_property $end slack] against $floor"
                    foreach name [path_culprits $end $check $changes] {
                        dict set culprits $name 1
                    }
                }
            }
        }
        set pins 0
        dict for {key value} [electrical_violations] {
            if {[dict exists $electrical_before $key] && $value <= 1.01 * [dict get $electrical_before $key]} {
                continue
            }
            incr pins
            set iterm [sta::sta_to_db_pin [get_pins [string range $key [string first : $key]+1 end]]]
            set net [$iterm getNet]
            set suspects {}
            if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
                set driver [[$net getFirstOutput] getInst]
                foreach load [$net getITerms] {
                    lappend suspects [$load getInst]
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
                        lappend suspects [[[$input getNet] getFirstOutput] getInst]
                    }
                }
            }
            set blamed 0
            foreach suspect $suspects {
                if {[dict exists $changes [$suspect getName]]} {
                    dict set culprits [$suspect getName] 1
                    set blamed 1
                }
            }
            if {!$blamed} {
                foreach cell [get_fanin -to [sta_pin $iterm] -flat -only_cells -levels 8 -trace_arcs all] {
                    set name [[sta::sta_to_db_inst $cell] getName]
                    if {[dict exists $changes $name]} {
                        dict set culprits $name 1
                        set blamed 1
                    }
                }
            }
            if {!$blamed} {
                figure "$key at $value: no resized cell within eight levels"
            }
        }
        if {$ends == 0 && $pins == 0} {
            figure "$label: every path at its floor and no new pin over a limit after round $round"
            return $changes
        }

        # Undo the whole set where no change can be named, which restores the state before it.
        if {[dict size $culprits] == 0 && [dict size $changes] == 0} {
            error "downsize: $label has nothing left to undo, with [join $below {, }] and $pins pins over a limit"
        }
        if {[dict size $culprits] == 0} {
            figure "$label, round $round: $ends endpoints below a floor and $pins pins over a limit with no change\
                to blame, so all [dict size $changes] changes are undone"
            foreach culprit [dict keys $changes] {
                dict set culprits $culprit 1
            }
        }
        foreach name [dict keys $culprits] {
            [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $changes $name]]
            dict unset changes $name
            dict set frozen $name 1
        }
        figure "$label, round $round: $ends endpoints below a floor, $pins pins over a limit,\
            [dict size $culprits] cells undone"
    }
    error "downsize: $label did not settle in 40 rounds"
}

# Read and write the list of resized cells, one a line with the master before and after.
proc read_resized {} {
    set resized {}
    set channel [open $::work/resized.tsv]
    foreach line [split [read $channel] "\n"] {
        if {$line ne ""} {
            lassign [split $line "\t"] name before after
            dict set resized $name [list $before $after]
        }
    }
    close $channel
    return $resized
}

proc write_resized {resized} {
    set channel [open $::work/resized.tsv w]
    dict for {name masters} $resized {
        puts $channel [join [list $name {*}$masters] "\t"]
    }
    close $channel
}

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller]} {
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    expr {$area / ($::dbu * $::dbu)}
}

# Measure the layout as it came. Every endpoint must keep its margin, or the slack that it had
# where that is lower already, since the global route's hold misses are left to the ECO rounds
# on the extracted wires.
if {$step ne "verify"} {
    slack_figures "routed"
    set floors {}
    set under {}
    foreach corner {ss ff} {
        dict set floors $corner max $::env(DOWNSIZE_SETUP_MARGIN)
        dict set floors $corner min $::env(DOWNSIZE_HOLD_MARGIN)
        foreach check {max min} {
            set margin [dict get $floors $corner $check]
            foreach end [find_timing_paths -path_delay $check -corner $corner -slack_max [expr {$margin - 1e-4}] \
                             -group_path_count 100000 -endpoint_path_count 1] {
                set key $corner/$check/[get_full_name [get_property $end endpoint]]
                set slack [get_property $end slack]
                if {![dict exists $under $key] || $slack < [dict get $under $key]} {
                    dict set under $key $slack
                }
            }
        }
    }
    figure "[dict size $under] endpoints under a margin as routed"
    set electrical_before [electrical_violations]
    figure "[dict size $electrical_before] pins over a slew, capacitance or fanout limit as routed"
    set frozen {}
    lassign [clock_network] clock_nets clock_cells
}

switch $step {
    size {
        # Hold out the clock network and the Gray pointer buses, whose skew and spread the
        # project's own reports measure.
        lassign [gray_buses] gray_nets gray_cells sources sinks
        set_dont_touch [concat [lmap name [dict keys $clock_cells] {get_cells $name}] \
            [lmap name [dict keys $gray_cells] {get_cells $name}]]
        set_dont_touch [concat [lmap name [dict keys $clock_nets] {get_nets $name}] \
            [lmap name [dict keys $gray_nets] {get_nets $name}]]
        figure "held: [dict size $clock_cells] cells on [dict size $clock_nets] clock nets, [dict size $gray_cells]\
            cells on [dict size $gray_nets] Gray pointer nets from $sources registers to $sinks first stages"

        set candidates {}
        foreach inst [$block getInsts] {
            if {![$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED" && [next_smaller [$inst getMaster]] ne ""} {
                lappend candidates $inst
            }
        }
        figure "[llength $candidates] cells with a smaller size"

        # Step each cell with slack down one size a pass, and undo what breaks a floor. The
        # slacks are read before any change, since every read after one times the design again.
        # The longest ladder of sizes in the kit (16, 12, 8, 6, 4, 2, 1) has six steps.
        set resized {}
        set threshold [expr {[dict get $floors ss max] + $::env(DOWNSIZE_HEADROOM)}]
        for {set pass 1} {$pass <= 7} {incr pass} {
            set chosen {}
            foreach inst $candidates {
                if {![dict exists $frozen [$inst getName]] && [through_slack $inst] >= $threshold} {
                    set target [next_smaller [$inst getMaster]]
                    if {$target ne "" && [slew_allows $inst $target]} {
                        lappend chosen $inst $target
                    }
                }
            }
            if {[llength $chosen] == 0} {
                break
            }
            set changes {}
            foreach {inst target} $chosen {
                dict set changes [$inst getName] [[$inst getMaster] getName]
                $inst swapMaster $target
            }
            set tried [dict size $changes]
            set changes [settle $changes "pass $pass"]
            dict for {name before} $changes {
                set original [expr {[dict exists $resized $name] ? [lindex [dict get $resized $name] 0] : $before}]
                dict set resized $name [list $original [[[$block findInst $name] getMaster] getName]]
            }
            figure "pass $pass: $tried cells tried one size down, [dict size $changes] kept,\
                [dict size $resized] resized in all"
            slack_figures "pass $pass"
        }
        write_resized $resized
    }
    check {
        # Apply the sizes to the other mode's timing, and undo what its floors or its own clocks
        # forbid.
        set resized [read_resized]
        set changes {}
        set clocked 0
        dict for {name masters} $resized {
            lassign $masters before after
            if {[dict exists $clock_cells $name]} {
                incr clocked
                continue
            }
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $after]
            dict set changes $name $before
        }
        figure "$clocked resized cells on the clock network of $mode left at their size"
        set changes [settle $changes "$mode check"]
        dict for {name masters} $resized {
            if {![dict exists $changes $name]} {
                dict unset resized $name
            }
        }
        write_resized $resized
        slack_figures "sized"
    }
    route {
        # Check the sizes once more in this mode, since the other mode's check undid some.
        set resized [read_resized]
        set changes {}
        dict for {name masters} $resized {
            lassign $masters before after
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $after]
            dict set changes $name $before
        }
        set changes [settle $changes "$mode check"]
        dict for {name masters} $resized {
            if {![dict exists $changes $name]} {
                dict unset resized $name
            }
        }
        write_resized $resized
        slack_figures "sized"
        figure "[dict size $resized] cells resized"

        # Return the cells to their routed sizes while the incremental route starts, so that it
        # sees exactly the resized cells change.
        dict for {name masters} $resized {
            [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $masters 0]]
        }
        set places {}
        foreach inst [$block getInsts] {
            dict set places [$inst getName] [$inst getLocation]
        }
        global_route -start_incremental -allow_congestion
        dict for {name masters} $resized {
            [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $masters 1]]
        }

        # Legalize the resized cells with every other cell locked.
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set moved 0
        dict for {name masters} $resized {
            set inst [$block findInst $name]
            if {[$inst getLocation] ne [dict get $places $name]} {
                incr moved
            }
        }
        figure "$moved resized cells moved by legalizing"

        # Route the resized cells' nets again globally, with the clock nets' rule off as in the
        # antenna repair. The router only warns of overflow on an incremental route (GRT-0115),
        # so its message stops the stage. The detailed route stage then routes from these guides.
        clock_rules off
        utl::teeStringBegin
        global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
            -congestion_report_file $work/congestion.rpt
        set text [utl::teeStringEnd]
        clock_rules on
        if {[string match *GRT-0115* $text] || [file exists $work/congestion.rpt]} {
            error "downsize: the incremental global route left overflow, see $work/congestion.rpt"
        }
        figure "nets of [dict size $resized] resized cells routed again globally, with no overflow"
        check_placement -verbose

        # Check that no cell was added or removed.
        if {[llength [$block getInsts]] != [dict size $places]} {
            error "downsize: the cell count changed from [dict size $places] to [llength [$block getInsts]]"
        }
        write_db $::env(OUTPUT_DB)
    }
    verify {
        # Time the downsized layout on its new guides. The incremental route moves some wires, so
        # a slack under its margin is only reported, and the stage stops where a worst slack falls
        # below 0, or below the slack as routed where that was lower already.
        set routed {}
        set channel [open $work/figures.tsv]
        foreach line [split [read $channel] "\n"] {
            lassign [split $line "\t"] label line_mode corner setup hold
            if {$label eq "routed" && $line_mode eq $mode} {
                dict set routed $corner [list $setup $hold]
            }
        }
        close $channel
        slack_figures "downsized"
        set electrical [electrical_violations]
        figure "[dict size $electrical] pins over a slew, capacitance or fanout limit as downsized"
        dict for {corner slacks} $worst {
            if {![dict exists $routed $corner]} {
                error "downsize: no slack as routed for $mode at $corner in $work/figures.tsv"
            }
            lassign $slacks setup hold
            lassign [dict get $routed $corner] routed_setup routed_hold
            set setup_floor [expr {min(0.0, $routed_setup) - 0.001}]
            set hold_floor [expr {min(0.0, $routed_hold) - 0.001}]
            if {$setup < $setup_floor || $hold < $hold_floor} {
                error "downsize: $mode at $corner has setup WNS $setup ns and hold WNS $hold ns, against\
                    floors of $setup_floor and $hold_floor ns"
            }
            if {$setup < $::env(DOWNSIZE_SETUP_MARGIN) || $hold < $::env(DOWNSIZE_HOLD_MARGIN)} {
                figure [format "%s at %s: setup WNS %.3f ns or hold WNS %.3f ns under its margin" $mode $corner $setup $hold]
            }
        }

        # Print the stage's summary once both modes are timed.
        if {$mode eq "shift"} {
            set resized [read_resized]
            set pairs {}
            set saved 0.0
            dict for {name masters} $resized {
                lassign $masters before after
                dict incr pairs "[string map {sky130_fd_sc_hd__ {}} $before] to [string map {sky130_fd_sc_hd__ {}} $after]"
                set old [[ord::get_db] findMaster $before]
                set new [[ord::get_db] findMaster $after]
                set saved [expr {$saved + ([$old getWidth] - [$new getWidth]) * double([$old getHeight])}]
            }
            set after [cell_area]
            figure [format "%d cells resized, cell area %.0f um2 before and %.0f um2 after" \
                [dict size $resized] [expr {$after + $saved / ($dbu * $dbu)}] $after]
            foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
                figure [format "  %-36s %6d" $pair $count]
            }
            figure [format "%-10s %-6s %-3s %9s %9s" stage mode corner setup hold]
            set channel [open $work/figures.tsv]
            set shown {}
            foreach line [split [read $channel] "\n"] {
                lassign [split $line "\t"] label line_mode corner setup hold
                if {$label in {routed sized downsized} && ![dict exists $shown $label/$line_mode/$corner]} {
                    dict set shown $label/$line_mode/$corner 1
                    figure [format "%-10s %-6s %-3s %9s %9s" $label $line_mode $corner $setup $hold]
                }
            }
            close $channel
        }
    }
    default {
        error "downsize: unknown step $step"
    }
}
