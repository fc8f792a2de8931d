# Lohja-DEMOD ECO on the routed database

source flow/load.tcl
source flow/repair.tcl
load_stage $::env(INPUT_DB)
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
read_mode $mode
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set work build/flow/eco_$mode
file mkdir $work

proc figure {text} {
    puts "eco: $text"
}

# Route in detail. A cell that legalizing set beside an unchanged one can leave that one's pin
# without an access point (DRT-1231), on a net that the round never touched. The wires of the
# nets named are then removed and the route runs again, at most three times.
proc route_detail {work} {
    set block [ord::get_db_block]
    clock_rules on
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $work/route_drc.rpt -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            clock_rules off
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {[llength $pins] == 0} {
            error $message
        }
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
                error "eco: pin $pin named by the router is not in the database"
            }
            figure "route attempt $attempt: $pin has no access point, wires of [$net getName] removed"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    error "eco: the detailed route failed three times for pins without access points"
}

proc slack_figures {label} {
    foreach corner {ss ff} {
        figure [format "%s %s %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $::mode $corner \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
}

# Read the gates over an antenna limit from a check_antennas report, with the diodes that each
# needs. On the side-area rule a diode_2 raises the limit along the kit's table from 400 to
# about 2,770, and each further one by about 174, so the count covers the ratio with a fifth to
# spare. The other rules get one diode.
proc antenna_violations {report} {
    set needs {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {ratio:\s+([\d.]+)\s*$} $line -> ratio]} {
        } elseif {[regexp {Required ratio:\s+([\d.]+) \(([^)]*)\) \(VIOLATED\)} $line -> required kind]} {
            set count 1
            if {[string match -nocase "*side area" $kind]} {
                set diffusion [expr {$required > 400.0 ? ($required - 2609.0) / 399.96 + 0.0225 : 0.0}]
                set wanted [expr {($ratio * 1.2 - 2609.0) / 399.96 + 0.0225}]
                set count [expr {max(1, min(8, int(ceil(($wanted - $diffusion) / 0.4347))))}]
            }
            if {![dict exists $needs $pin] || [dict get $needs $pin] < $count} {
                dict set needs $pin $count
            }
        }
    }
    close $channel
    return $needs
}

# Mend the antenna violations that the detailed route leaves. Each gate named gets its diodes
# beside it, with every other cell locked, and the whole detailed route runs again, in up to two
# rounds. Routed incrementally around the kept wires, the diodes' nets shorted with their
# neighbours and 215 violations stayed. From the guides most nets keep their wires, and one round
# took run 20's layout from 24 antenna nets to 14 with no routing violation. Allowing at most
# two diodes a gate, the rounds ended at 47 nets instead of 24.
proc fix_routed_antennas {work} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    for {set round 1} {$round <= 2} {incr round} {
        check_antennas -report_file $work/antennas_routed_$round.rpt
        set needs [antenna_violations $work/antennas_routed_$round.rpt]
        if {[dict size $needs] == 0} {
            figure "round $round: no antenna violation on the routed wires"
            return
        }

        # Place the diodes beside their gates.
        global_route -start_incremental -allow_congestion
        set nets {}
        set added 0
        dict for {pin count} $needs {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
                error "eco: antenna pin $pin is not in the database"
            }
            lassign [$iterm getAvgXY] found x y
            for {set index 0} {$index < $count} {incr index} {
                set diode [odb::dbInst_create $block $diode_master antenna_fix_${round}_$added]
                $diode setLocation [expr {round($x)}] [expr {round($y)}]
                $diode setPlacementStatus PLACED
                [$diode findITerm DIODE] connect $net
                incr added
            }
            dict set nets $net 1
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_fix_${round}_* [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        global_connect
        global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
            -congestion_report_file $work/congestion_antenna_$round.rpt
        figure "round $round: $added diodes for [dict size $needs] gates on [dict size $nets] nets"

        # Route every signal net again.
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        route_detail $work
    }
    check_antennas -report_file $work/antennas.rpt
}

# Extract the routed wires with the kit's rules, maximum RC for ss and minimum for ff, at the
# via resistances that sign-off uses. Extraction drops the router's patches from the
# database, so it runs in a session of its own that writes nothing but the parasitics.
if {$::env(ECO_STEP) eq "extract"} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    foreach {corner rc} {ss max ff min} {
        extract_parasitics -ext_model_file $rules.$rc.calibre
        write_spef $::env(ECO_SPEF_DIR)/$corner.spef
    }
    exit
}

foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
clock_rules off
slack_figures "routed"
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]],
                    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]])}]
report_checks -path_delay min -group_path_count 20 -format end > $work/hold_before.rpt
report_checks -path_delay max -group_path_count 20 -format end > $work/setup_before.rpt

set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
figure "$slews slew and $capacitances capacitance violations"
if {$setup >= 0.0 && $hold >= 0.0 && $slews == 0 && $capacitances == 0} {
    figure "no timing or electrical violation in $mode, only antennas are mended"
    remove_fillers
    if {$mode eq "shift"} {
        fix_routed_antennas $work
    }
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement -verbose
    clock_rules on
    write_db $::env(OUTPUT_DB)
    exit
}

# Note every cell's master and place, to find the nets that the repair touches.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Repair on the extracted wires. Nets that the repair changes have no estimate in this
# session (EST-0027), so the resizer times those by wire load model. The
# overflow that stays in the SRAM pin rows would keep the incremental route ripping up for
# good, so it is allowed and its iterations are bounded, as in the first global route.
remove_fillers
global_route -start_incremental -allow_congestion

# Split the leaf clock nets whose register clock pins see a slow edge on the extracted wires.
# Where a leaf's sinks lie on both sides of a macro, the placement estimate took the straight
# way over it, while the routed wire goes round. Sinks over 150 um from the leaf buffer move to
# a clkbuf_16 of their own at their centre, fed by the leaf buffer's own input net, so they keep
# the tree's depth. 0.22 ns at ss is about the sign-off limit of 150 ps at tt.
if {$mode eq "func"} {
    set slow_leaves {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > 0.22} {
            dict set slow_leaves [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
        }
    }
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set split 0
    foreach leaf [dict keys $slow_leaves] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set far {}
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            if {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu > 150.0} {
                lappend far $iterm
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        # Group the far sinks around seeds 100 um apart, so that sinks on both sides of a
        # macro don't share one buffer.
        set groups {}
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            set home ""
            foreach seed [dict keys $groups] {
                lassign $seed seed_x seed_y
                if {(abs($x - $seed_x) + abs($y - $seed_y)) / $dbu <= 100.0} {
                    set home $seed
                    break
                }
            }
            if {$home eq ""} {
                set home [list $x $y]
            }
            dict lappend groups $home $iterm
        }
        foreach members [dict values $groups] {
            set x 0.0
            set y 0.0
            foreach iterm $members {
                lassign [[$iterm getInst] getLocation] load_x load_y
                set x [expr {$x + $load_x / [llength $members]}]
                set y [expr {$y + $load_y / [llength $members]}]
            }
            incr split
            set output [odb::dbNet_create $block eco_clock_split_${split}]
            $output setSigType CLOCK
            set buffer [odb::dbInst_create $block $buffer_master eco_clock_split_${split}_buffer]
            $buffer setLocation [expr {round($x)}] [expr {round($y)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
            [$buffer findITerm X] connect $output
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $output
            }
        }
        figure "[$leaf getName]: [llength $far] far sinks on [dict size $groups] leaf buffers of their own"
    }
}

# Split the leaf clock nets of core_clk whose register clock pins arrive after 3.45 ns at ss,
# 50 ps inside the 3.5 ns insertion limit. The half of the sinks on the far side of the leaf
# buffer moves to a clkbuf_16 of its own at its centre, fed by the leaf buffer's input net, so
# that both buffers drive half the load at the tree's depth. Release 1.3's first routed tree
# had its latest sinks at 3.515 ns, on leaves of up to 18 registers in the decoder.
if {$mode eq "func"} {
    set late_leaves {}
    foreach pin [all_registers -clock_pins] {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[dict exists $slow_leaves $net] || ![string is double -strict [get_property $pin arrival_max_rise]]} {
            continue
        }
        if {[get_property $pin arrival_max_rise] > 3.45
            && [lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] core_clk] >= 0} {
            dict set late_leaves $net 1
        }
    }
    set late 0
    foreach leaf [dict keys $late_leaves] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            continue
        }
        set sinks [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $sinks] < 4} {
            continue
        }
        set points [lmap iterm $sinks {concat [[$iterm getInst] getLocation] [list $iterm]}]
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index $axis $points]
        set half [expr {[llength $sorted] / 2}]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set driver_place [expr {$axis == 0 ? $driver_x : $driver_y}]
        set low [lrange $sorted 0 $half-1]
        set high [lrange $sorted $half end]
        set low_far [expr {abs([lindex $low 0 $axis] - $driver_place)}]
        set high_far [expr {abs([lindex $high end $axis] - $driver_place)}]
        set members [expr {$low_far > $high_far ? $low : $high}]
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 0] / double([llength $members])}]
            set y [expr {$y + [lindex $member 1] / double([llength $members])}]
        }
        incr late
        set output [odb::dbNet_create $block eco_clock_late_${late}]
        $output setSigType CLOCK
        set buffer [odb::dbInst_create $block $buffer_master eco_clock_late_${late}_buffer]
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
        [$buffer findITerm X] connect $output
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $output
        }
    }
    figure "$late late leaf clock nets split in two"
}

# Give every tie input a tie cell of its own. The tree step copies a clock gate into each
# quadrant, and the copies kept the first gate's tie cell up to a millimetre away. The first input
# keeps the old cell, which moves beside it, and each diode goes with the nearest input.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set tie_cells {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tie_master} {
        lappend tie_cells $inst
    }
}
set ties 0
foreach tie $tie_cells {
    foreach output {HI LO} {
        set net [[$tie findITerm $output] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set inputs {}
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $tie} {
                continue
            }
            if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
                lappend diodes $iterm
            } else {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] <= 1} {
            continue
        }
        set groups [lmap iterm $inputs {list $iterm}]
        foreach diode $diodes {
            lassign [[$diode getInst] getLocation] diode_x diode_y
            set best 0
            set best_distance 1e18
            for {set index 0} {$index < [llength $inputs]} {incr index} {
                lassign [[[lindex $inputs $index] getInst] getLocation] x y
                set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $diode]]
        }
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set members [lindex $groups $index]
            lassign [[[lindex $members 0] getInst] getLocation] x y
            if {$index == 0} {
                $tie setLocation $x $y
                continue
            }
            incr ties
            set cell [odb::dbInst_create $block $tie_master eco_tie_$ties]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block eco_tie_net_$ties]
            [$cell findITerm $output] connect $tie_net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $tie_net
            }
        }
    }
}
figure "$ties tie cells added"

# Repair slew and capacitance with buffers of size 4 and up. The resizer times the nets that it
# changes by wire load model here, and in the shift round it put a clkbuf_1 on a long decision
# net of the add-compare-select: 161 fF against its 81 fF limit, 2.94 ns of slew and -0.777 ns
# of setup at ss once extracted.
set weak_buffers [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2 */sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2}]
set_dont_use $weak_buffers
repair_design_unheld $mode -slew_margin 0 -cap_margin 0
unset_dont_use $weak_buffers
upsize_slow_drivers

# The resizer leaves an SRAM output over the view's 27.56 fF when its reader sits across a
# channel, so each such pin gets a buffer beside it that drives the old loads.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} {
            lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
    }
    lassign [$iterm getAvgXY] found x y
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name macro_output
    figure "$name: buffer beside the pin"
}

# Time the repaired netlist again, since the split clock leaves and new tie cells move arrivals.
slack_figures "edited"
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]],
                    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]])}]
if {$hold < 0.0} {
    repair_timing -hold -hold_margin 0.02 -verbose
}
if {$setup < 0.0} {
    repair_timing -setup -setup_margin 0.02 -verbose
}

# In shift the tester's inputs, resets included, count from the test clock's mean arrival,
# while the ring and lane domains clock up to 1.5 ns later. repair_timing mends no removal
# check and left one ring input short of hold, so delay cells go in after each such port until
# its paths meet removal and hold at both corners, with at most eight cells a port.
if {$mode eq "shift"} {
    foreach port [get_ports {scan_in* rx_data* rx_rst_n* core_rst_n ring_rst_n byte_ready ring_in_*}] {
        set added 0
        while {1} {
            set worst 1e9
            foreach corner {ss ff} {
                foreach path [find_timing_paths -from $port -path_delay min -corner $corner -group_path_count 1] {
                    set worst [expr {min($worst, [get_property $path slack])}]
                }
            }
            if {$worst >= 0.02 || $added == 8} {
                break
            }
            set iterms [[[$block findBTerm [get_full_name $port]] getNet] getITerms]
            set loads [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
            lassign [[[lindex $iterms 0] getInst] getLocation] x y
            set dbu [expr {double([$block getDbUnitsPerMicron])}]
            insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name port_delay -net_name port_delay_net
            incr added
        }
        if {$added > 0} {
            figure [format "%s: %d delay cells, worst removal or hold slack %.3f ns" [get_full_name $port] $added $worst]
        }
    }
}
# Legalize with the unchanged cells locked, so that only new, moved and resized cells move and few
# wires need routing again. Where the locked cells leave a new cell no site (DPL-0036, seen
# with 209 buffers in the add-compare-select), every cell is freed and legalizing runs again.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {!$legal} {
    figure "legalizing around locked cells failed ($message), so every cell is free"
    detailed_placement
}

# Count the nets whose pins changed or whose cells moved or were resized. The incremental
# global route follows them.
set changed 0
foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    set touched [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne $pins}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $before [$inst getName]] ||
                [dict get $before [$inst getName]] ne [list [$inst getMaster] [$inst getLocation]]} {
                set touched 1
                break
            }
        }
    }
    incr changed $touched
}
figure "$changed nets changed"
global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $work/congestion.rpt

# Protect the long nets with diodes, as the global-route stage does. The repair names its
# diodes from the first free ANTENNA_ number upwards and crashes on a name in use, so the diodes
# left after pruning are numbered again from 1 first.
set diodes {}
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
        lappend diodes [list $number $inst]
    }
}
set diodes [lsort -integer -index 0 $diodes]
set index 0
foreach entry $diodes {
    [lindex $entry 1] rename eco_diode_[incr index]
}
set index 0
foreach entry $diodes {
    [lindex $entry 1] rename ANTENNA_[incr index]
}
# Repair in one iteration, as the router asks where the routing source is the detailed route
# (GRT-0121). Its second iteration rerouted around the first one's jumpers, took the clock trunk's
# rule off a branch and stopped with GRT-0183 (heap underflow) on an SRAM net. The further
# iterations had put their diodes beside gates that already had them, and pruning took those off.
repair_antennas -iterations 1 -ratio_margin 30 -allow_congestion
prune_diodes

# Route every signal net again in detail from its guide. Routed incrementally, the new cells'
# pins shorted with unchanged wires above them, and 532 violations stayed after 64 iterations.
# The whole detailed route takes about a quarter of an hour and ends clean.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
route_detail $work

# The shift round is the last to route, so only its antenna violations are mended.
if {$mode eq "shift"} {
    fix_routed_antennas $work
} else {
    check_antennas -report_file $work/antennas.rpt
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
clock_rules on
write_db $::env(OUTPUT_DB)
