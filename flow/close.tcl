# Lohja-DEMOD closing of antennas, slew and capacitance

source flow/load.tcl
source flow/repair.tcl
load_stage $::env(INPUT_DB)
set ::clock_tree_built 1
read_mode func
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set work $::env(CLOSE_DIR)
set round $::env(CLOSE_ROUND)

proc figure {text} {
    puts "close: $text"
}

proc slack_figures {label} {
    foreach corner {ss ff} {
        figure [format "%s %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
}

proc is_diode {iterm} {
    string match *__diode_* [[[$iterm getInst] getMaster] getName]
}

proc distance {first second} {
    lassign [$first getAvgXY] found x1 y1
    lassign [$second getAvgXY] found x2 y2
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}
}

# Read the gate area of every input from the cells' LEF and the macro views, whose inputs carry
# one too. The database API gives no area through Tcl.
proc read_gate_areas {} {
    global platform views macro_masters
    set areas {}
    set files [list $platform/lef/sky130_fd_sc_hd_merged.lef]
    foreach master $macro_masters {
        lappend files $views/$master.lef
    }
    foreach file $files {
        set channel [open $file]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {[regexp {ANTENNAGATEAREA\s+([\d.]+)} $line -> area] && ![dict exists $areas $master/$pin]} {
                dict set areas $master/$pin $area
            }
        }
        close $channel
    }
    return $areas
}
set gate_areas [read_gate_areas]

proc gate_area {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::gate_areas $key]} {
        return 0.0
    }
    dict get $::gate_areas $key
}

# Sum a net's routed wire per layer, in um.
proc wire_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                continue
            }
            set layer [[$shape cget -layer] getName]
            set length [expr {max([$box getDX], [$box getDY]) / $::dbu}]
            if {[dict exists $lengths $layer]} {
                set length [expr {$length + [dict get $lengths $layer]}]
            }
            dict set lengths $layer $length
        }
    }
    return $lengths
}

proc total_length {lengths} {
    set total 0.0
    foreach length [dict values $lengths] {
        set total [expr {$total + $length}]
    }
    return $total
}

# Read the pins over a limit from a check type report. Sign-off holds the SRAM address and mask
# pins to the SDC's 0.75 ns in place of the views' 0.04 ns, and so does this count.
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

# Read the gates over an antenna limit from a check_antennas report, one row a gate and layer.
proc antenna_violations {report} {
    set rows {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        } elseif {[regexp {ratio:\s+([\d.]+)\s*$} $line -> ratio]} {
        } elseif {[regexp {Required ratio:\s+([\d.]+) \(([^)]*)\) \(VIOLATED\)} $line -> required kind]} {
            lappend rows [list $pin $layer $ratio $required $kind]
        }
    }
    close $channel
    return $rows
}

# Name the net behind each pin over the slew or capacitance limit, with the driver, its size,
# the routed length, the loads and the diodes on the net.
proc net_facts {net} {
    set driver [$net getFirstOutput]
    set master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
        if {[is_diode $iterm]} {
            incr diodes
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    list $master [format %.0f [total_length [wire_lengths $net]]] $loads $diodes
}

proc largest_size {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> base size]} {
        return 1
    }
    foreach candidate {2 4 6 8 12 16} {
        if {$candidate > $size && [[ord::get_db] findMaster ${base}_$candidate] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Tie cells that break npc.2 where a neighbour abuts them. The legalizer crashed when conb_1 was
# padded, so the placement stages put ties without the one free site that keeps the n-implant
# cuts apart. The table gives the edge of each neighbour's R0 outline that breaks the rule
# beside a tie, and a mirrored neighbour turns the other edge to it.
# Written by scripts/tie_neighbours.py: the edge of each cell's R0 outline that breaks
# npc.2 (0.27 um) where it abuts sky130_fd_sc_hd__conb_1.
set tie_edges {
    sky130_fd_sc_hd__a2111oi_0 left
    sky130_fd_sc_hd__a21boi_0 right
    sky130_fd_sc_hd__a21boi_2 left
    sky130_fd_sc_hd__and3_1 left
    sky130_fd_sc_hd__o21ai_0 left
}

# Sort the cells of every row by x, keyed by the row's lower edge.
proc row_cells {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    dict map {y cells} $rows {lsort -integer -index 0 $cells}
}

proc tie_conflicts {} {
    set conflicts {}
    set rows [row_cells]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
            continue
        }
        set box [$inst getBBox]
        foreach entry [dict get $rows [$box yMin]] {
            lassign $entry x1 x2 other
            set master [[$other getMaster] getName]
            if {![dict exists $::tie_edges $master]} {
                continue
            }
            set mirrored [expr {[$other getOrient] in {MY R180}}]
            if {$x1 == [$box xMax]} {
                set edge [expr {$mirrored ? "right" : "left"}]
            } elseif {$x2 == [$box xMin]} {
                set edge [expr {$mirrored ? "left" : "right"}]
            } else {
                continue
            }
            if {$edge eq [dict get $::tie_edges $master]} {
                lappend conflicts [list $inst $other]
            }
        }
    }
    return $conflicts
}

# Move each such tie to the nearest free place in its own row or the two rows on either side,
# with a free site on both sides, so that no cell abuts it.
proc separate_ties {} {
    set block [ord::get_db_block]
    set conflicts [tie_conflicts]
    if {[llength $conflicts] == 0} {
        return 0
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set moved 0
    foreach pair $conflicts {
        lassign $pair tie other
        set box [$tie getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set origin_x [$box xMin]
        set origin_y [$box yMin]
        set best ""
        set best_cost 1e18
        set cells [row_cells]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {abs([$row_box yMin] - $origin_y) > 2 * [$row_box dy] + 1} {
                continue
            }
            set site [[$row getSite] getWidth]
            lassign [$row getOrigin] row_x row_y
            set taken {}
            if {[dict exists $cells [$row_box yMin]]} {
                set taken [dict get $cells [$row_box yMin]]
            }
            foreach inst $macros {
                set inst_box [$inst getBBox]
                if {[$inst_box yMin] < [$row_box yMax] && [$inst_box yMax] > [$row_box yMin]} {
                    lappend taken [list [$inst_box xMin] [$inst_box xMax] $inst]
                }
            }
            set taken [lsort -integer -index 0 $taken]
            set start [$row_box xMin]
            foreach entry [concat $taken [list [list [$row_box xMax] [$row_box xMax] {}]]] {
                lassign $entry x1 x2 inst
                if {$inst eq $tie} {
                    continue
                }
                set first [expr {$start + $site}]
                set last [expr {$x1 - $site - $width}]
                if {$last >= $first} {
                    set x [expr {max($first, min($last, $origin_x))}]
                    set x [expr {$row_x + int(ceil(double($x - $row_x) / $site)) * $site}]
                    if {$x <= $last} {
                        set cost [expr {abs($x - $origin_x) + abs([$row_box yMin] - $origin_y)}]
                        if {$cost < $best_cost} {
                            set best_cost $cost
                            set best [list $x $row_y [$row getOrient]]
                        }
                    }
                }
                set start [expr {max($start, $x2)}]
            }
        }
        if {$best eq "" || $best_cost > 20.0 * $::dbu} {
            figure "[$tie getName]: no free place within 20 um away from [$other getName]"
            continue
        }
        # Unlock a tie that the legalizing around the edits holds, to move it, and lock it again.
        set status [$tie getPlacementStatus]
        $tie setPlacementStatus PLACED
        lassign $best x y orient
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus $status
        incr moved
        figure [format "%s: moved %.2f um off %s (%s)" [$tie getName] [expr {$best_cost / $::dbu}] \
            [$other getName] [string map {sky130_fd_sc_hd__ {}} [[$other getMaster] getName]]]
    }
    return $moved
}

# Time the routed wires as extracted in the session before.
foreach corner {ss ff} {
    read_spef -corner $corner $work/$corner.spef
}
slack_figures "round $round"
set slews [limit_violations max_slew]
set capacitances [limit_violations max_capacitance]
check_antennas -report_file $work/antennas.rpt
set antennas [antenna_violations $work/antennas.rpt]
set antenna_nets {}
foreach row $antennas {
    dict set antenna_nets [[[$block findITerm [lindex $row 0]] getNet] getName] 1
}
set tie_pairs [tie_conflicts]
figure "round $round: [dict size $antenna_nets] antenna nets with [llength $antennas] gates over a ratio,\
    [dict size $slews] slew pins, [dict size $capacitances] capacitance pins at ss,\
    [llength $tie_pairs] tie cells abutting a cell that breaks npc.2"

# Classify the antenna gates. The side area over the gate's ratio gives the length of wire on
# the layer that the gate alone would carry, with both sides of the wire and the kit's
# thickness.
set thickness {li1 0.1 met1 0.35 met2 0.35 met3 0.8 met4 0.8 met5 1.2}
set classes [open $work/classes.rpt w]
puts $classes "Antenna gates over a ratio on the routed wires, round $round"
puts $classes [format "%-58s %-26s %-5s %9s %9s %6s %7s %6s %6s %-28s %5s %7s" \
    gate cell layer ratio required gate_um2 wire_um diodes beside driver loads net_um]
foreach row $antennas {
    lassign $row pin layer ratio required
    set iterm [$block findITerm $pin]
    set net [$iterm getNet]
    set area [gate_area $iterm]
    set component 0.0
    foreach other $antennas {
        if {[lindex $other 1] eq $layer && [lindex $other 2] == $ratio &&
            [[$block findITerm [lindex $other 0]] getNet] eq $net} {
            set component [expr {$component + [gate_area [$block findITerm [lindex $other 0]]]}]
        }
    }
    set side [expr {$ratio * $component}]
    set beside 0
    foreach other [$net getITerms] {
        if {[is_diode $other] && [distance $other $iterm] < 10.0} {
            incr beside
        }
    }
    lassign [net_facts $net] driver length loads diodes
    puts $classes [format "%-58s %-26s %-5s %9.2f %9.2f %6.3f %7.1f %6d %6d %-28s %5d %7s" \
        $pin [string map {sky130_fd_sc_hd__ {}} [[[$iterm getInst] getMaster] getName]] $layer $ratio $required \
        $area [expr {$side / (2.0 * [dict get $thickness $layer])}] $diodes $beside \
        [string map {sky130_fd_sc_hd__ {}} $driver] $loads $length]
}

# Classify the nets over the slew or capacitance limit.
set slow_nets {}
dict for {name figures} [dict merge $slews $capacitances] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [set net [[sta::sta_to_db_pin $pin] getNet]] eq "NULL"} {
        continue
    }
    dict lappend slow_nets [$net getName] [list $name {*}$figures]
}
puts $classes "\nNets with a pin over the slew or capacitance limit at ss, round $round"
puts $classes [format "%-52s %-28s %7s %5s %6s %7s %6s %7s %s" \
    net driver largest loads diodes net_um pins worst worst_pin]
dict for {name pins} $slow_nets {
    set net [$block findNet $name]
    lassign [net_facts $net] driver length loads diodes
    set worst [lindex [lsort -real -decreasing -index 1 $pins] 0]
    puts $classes [format "%-52s %-28s %7s %5d %6d %7s %6d %7.3f %s" $name \
        [string map {sky130_fd_sc_hd__ {}} $driver] [largest_size $driver] $loads $diodes $length \
        [llength $pins] [lindex $worst 1] [lindex $worst 0]]
}
close $classes
figure "classification written to $work/classes.rpt"

# Stop where nothing is over a limit and setup is met at ss. The last round only measures what
# the one before left.
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
if {[llength $antennas] == 0 && [dict size $slow_nets] == 0 && [llength $tie_pairs] == 0 && $setup >= 0.0} {
    figure "round $round: nothing over a limit, setup met"
    close [open $work/clean w]
    exit
}
if {$round == $::env(CLOSE_ROUNDS)} {
    figure [format "round %d: last round, the pins and gates above stay over their limits, setup WNS %.3f ns at ss" \
        $round $setup]
    exit
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / $::dbu}] [expr {$y / $::dbu}]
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

# A new diode starts on the site grid of the row under the gate's pin, and is joined to its net
# only once the edits are legalized. Joined during the incremental global route, at the gate's
# pin and off the site grid, its pin was given no access point (DRT-0073), which ended the
# session.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes_added 0
set pending_diodes {}
proc add_diodes {iterm count} {
    lassign [$iterm getAvgXY] found x y
    set orient R0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            set site [[$row getSite] getWidth]
            lassign [$row getOrigin] row_x row_y
            set x [expr {$row_x + round(double($x - $row_x) / $site) * $site}]
            set y $row_y
            set orient [$row getOrient]
            break
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        set diode [odb::dbInst_create [ord::get_db_block] $::diode_master close_diode_${::round}_[incr ::diodes_added]]
        $diode setOrient $orient
        $diode setLocation [expr {round($x)}] [expr {round($y)}]
        $diode setPlacementStatus PLACED
        lappend ::pending_diodes $diode [$iterm getNet]
    }
}

# Diodes that a gate needs for a side-area ratio with 30% to spare, as the global-route stage
# repairs. One diode_2 (0.4347 um2 of diffusion) raises the limit along the kit's table from 400
# to 2,774 and each further one by 174.
proc diodes_needed {ratio} {
    set diffusion [expr {($ratio * 1.3 - 2609.0) / 400.0 + 0.0225}]
    expr {max(1, int(ceil($diffusion / 0.4347)))}
}

# Mend each gate over a ratio at its cause, the long wire that ends on a small gate. A gate
# without diffusion on its wire gets the diodes beside it, up to two. A gate whose wire carries
# diodes already, or that needs more, gets a buffer beside it that drives it over a short wire,
# and the long wire then ends on the buffer's input, three to twelve times larger, with the old
# diodes still beside it. A buf_8 carries 186 um of met3 or met4 alone and a buf_16 371 um,
# against 40 um for an sdfxtp_1 D input and 15 um for an SRAM input.
# A diode beside a gate that is still over the ratio hangs on another part of the wire than
# the gate's own layer, since the checker then finds no diffusion on the gate's wire, so that
# gate gets the buffer too. In trials two reset pins on met1 kept their ratio of 650 and 730
# through a round of added diodes.
# A gate on a clock net gets the diodes only. A buffer there would add a level to one branch
# of the tree, while a diode adds about 1 fF to a net that an inverter of size 16 drives.
set buffers_added 0
proc mend_antennas {rows} {
    set block [ord::get_db_block]
    set mended {}
    foreach row $rows {
        lassign $row pin layer ratio required
        set iterm [$block findITerm $pin]
        if {[dict exists $mended $pin]} {
            continue
        }
        dict set mended $pin 1
        set beside 0
        foreach other [[$iterm getNet] getITerms] {
            if {[is_diode $other] && [distance $other $iterm] < 10.0} {
                incr beside
            }
        }
        if {$required <= 400.0 && [diodes_needed $ratio] <= 2 && $beside == 0} {
            add_diodes $iterm [diodes_needed $ratio]
            figure "$pin: [diodes_needed $ratio] diodes for $ratio on $layer"
            continue
        }
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            figure "$pin: clock net left alone for $ratio on $layer"
            continue
        }
        set side [expr {$ratio * [gate_area $iterm]}]
        set cell sky130_fd_sc_hd__buf_16
        if {$side * 1.3 / 0.7425 <= max($required, 400.0)} {
            set cell sky130_fd_sc_hd__buf_8
        }
        insert_buffer -load_pins [sta_pin $iterm] -buffer_cell $cell -location [location $iterm] \
            -buffer_name close_antenna_${::round}_[incr ::buffers_added]
        figure "$pin: [string map {sky130_fd_sc_hd__ {}} $cell] beside the gate for $ratio on $layer"
    }
}

# Route in detail. A cell that legalizing set beside an unchanged one can leave that one's pin
# without an access point (DRT-1231). The wires of the nets named are then removed and the
# route runs again, at most three times.
proc route_detail {work} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $work/route_drc.rpt -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {[llength $pins] == 0} {
            error $message
        }
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
                error "close: pin $pin named by the router is not in the database"
            }
            figure "route attempt $attempt: $pin has no access point, wires of [$net getName] removed"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    error "close: the detailed route failed three times for pins without access points"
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
        set wide [wide_segments $wire]
        $wire detach
        set copy [odb::dbWire_create $net]
        $encoder begin $copy
        $encoder newPath $layer FIXED
        $encoder addPoint {*}[lindex $points 0]
        $encoder addPoint {*}[lindex $points 1]
        foreach box $wide {
            lassign $box wide_layer x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            $encoder newPath $wide_layer FIXED
            $encoder addPoint $x $y
            $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
        }
        $encoder end
        $copy append $wire
        lappend held $net $wire [wire_shapes $copy]
    }
    return $held
}

# List the segments of a wire that are wider than their layer's default width, which the trunk and
# H-tree nets' non-default rule gives them. The detailed router reads a routed segment at the
# layer's default width whatever its rule, so a net routed beside a held trunk wire kept only the
# default spacing to the narrow wire that the router saw. In run 48 a repeater's net ran 0.23 um
# from the 0.6 um met3 wire of core_branch_2_0102, against 0.3 um (m3.2). Each such segment goes
# into the held copy once more as a rectangle, which the router reads at its real size.
proc wide_segments {wire} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set boxes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            set layer [$shape cget -layer]
            if {![$box isVia] && min([$box getDX], [$box getDY]) > [$layer getWidth]} {
                lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc wire_shapes {wire} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set shapes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            lappend shapes [list [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort -unique $shapes]
}

# Put each clock net's own wire back, unless the detailed router changed the copy. The router
# can still rip up and reroute the copy's unfixed paths to clear a short with a new wire, and the
# old wire would bring that short back (run 47's LVS found one on a deskew clock leaf).
proc release_clock_wires {held} {
    foreach {net wire shapes} $held {
        set current [$net getWire]
        if {$current ne "NULL" && [wire_shapes $current] ne $shapes} {
            figure "clock net [$net getName] was routed again by the detailed router, and its new wire is kept"
            odb::dbWire_destroy $wire
            continue
        }
        if {$current ne "NULL"} {
            odb::dbWire_destroy $current
        }
        $wire attach $net
    }
}

# Find the clock nets' shapes on li1, mcon and met1, on a 10 um grid. The closing rounds keep
# every clock wire fixed, so a new or moved cell under one of these shapes has no pin access
# that the router can clear, and the router then ends with the short in place. In run 47 a
# repair buffer legalized under a deskew clock leaf's met1 wire shorted its input to the leaf.
proc clock_low_shapes {} {
    set grid [expr {round(10 * $::dbu)}]
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
            continue
        }
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                if {[[$shape cget -layer] getName] ni {li1 mcon met1}} {
                    continue
                }
                set box [$shape cget -shape]
                set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net]
                for {set x [expr {[$box xMin] / $grid}]} {$x <= [$box xMax] / $grid} {incr x} {
                    for {set y [expr {[$box yMin] / $grid}]} {$y <= [$box yMax] / $grid} {incr y} {
                        dict lappend shapes $x,$y $entry
                    }
                }
            }
        }
    }
    return $shapes
}

# Name the clock nets whose low shapes overlap a box, leaving out the nets of the cell itself.
proc clock_nets_over {shapes x1 y1 x2 y2 own} {
    set grid [expr {round(10 * $::dbu)}]
    set found {}
    for {set x [expr {$x1 / $grid}]} {$x <= $x2 / $grid} {incr x} {
        for {set y [expr {$y1 / $grid}]} {$y <= $y2 / $grid} {incr y} {
            if {![dict exists $shapes $x,$y]} {
                continue
            }
            foreach entry [dict get $shapes $x,$y] {
                lassign $entry sx1 sy1 sx2 sy2 net
                if {$sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2 && $net ni $own} {
                    dict set found $net 1
                }
            }
        }
    }
    return [dict keys $found]
}

# Move each new or moved cell that lies under a clock net's low shapes to the nearest free place
# in its own row or the two rows on either side, within 20 um, clear of every clock shape and
# inside the same fence. A tie cell keeps a free site on both sides, as separate_ties gives it.
# Where no such place is found, the clock net loses its wire and is routed again with the
# changed nets. The clock nets routed again are returned.
proc clear_clock_wires {} {
    set block [ord::get_db_block]
    set shapes [clock_low_shapes]
    set cells [row_cells]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName]]
        }
    }
    set rerouted {}
    set moved 0
    foreach inst [$block getInsts] {
        if {[unchanged $inst] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set own [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
        set box [$inst getBBox]
        set over [clock_nets_over $shapes [$box xMin] [$box yMin] [$box xMax] [$box yMax] $own]
        if {[llength $over] == 0} {
            continue
        }
        set width [expr {[$box xMax] - [$box xMin]}]
        set origin_x [$box xMin]
        set origin_y [$box yMin]
        set tie [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"}]
        set region [expr {[$inst getGroup] eq "NULL" || [[$inst getGroup] getRegion] eq "NULL" ? "" :
                          [[[$inst getGroup] getRegion] getName]}]
        set best ""
        set best_cost [expr {20.0 * $::dbu}]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {abs([$row_box yMin] - $origin_y) > 2 * [$row_box dy] + 1} {
                continue
            }
            set site [[$row getSite] getWidth]
            set pad [expr {$tie ? $site : 0}]
            lassign [$row getOrigin] row_x row_y
            set taken {}
            if {[dict exists $cells [$row_box yMin]]} {
                foreach entry [dict get $cells [$row_box yMin]] {
                    if {[lindex $entry 2] ne $inst} {
                        lappend taken [lrange $entry 0 1]
                    }
                }
            }
            foreach obstacle $obstacles {
                lassign $obstacle x1 y1 x2 y2
                if {$y1 < [$row_box yMax] && $y2 > [$row_box yMin]} {
                    lappend taken [list $x1 $x2]
                }
            }
            set steps [expr {int(20.0 * $::dbu / $site)}]
            set start [expr {$row_x + round(double($origin_x - $row_x) / $site) * $site}]
            for {set step 0} {$step <= 2 * $steps} {incr step} {
                set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
                set cost [expr {abs($x - $origin_x) + abs([$row_box yMin] - $origin_y)}]
                if {$cost >= $best_cost || $x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
                    continue
                }
                set free 1
                foreach span $taken {
                    lassign $span x1 x2
                    if {$x1 < $x + $width + $pad && $x2 > $x - $pad} {
                        set free 0
                        break
                    }
                }
                if {!$free} {
                    continue
                }
                set inside ""
                foreach fence $fences {
                    lassign $fence x1 y1 x2 y2 name
                    if {$x < $x2 && $x + $width > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
                        set inside $name
                    }
                }
                if {$inside ne $region} {
                    continue
                }
                if {[llength [clock_nets_over $shapes $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax] $own]] > 0} {
                    continue
                }
                set best [list $x $row_y [$row getOrient]]
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            foreach net $over {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                dict set rerouted $net 1
            }
            figure "[$inst getName]: no free place within 20 um clear of clock wires,\
                [join [lmap net $over {$net getName}] {, }] routed again"
            continue
        }
        lassign $best x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        set cells [row_cells]
        incr moved
        figure [format "%s: moved %.2f um from under the wire of %s" [$inst getName] \
            [expr {$best_cost / $::dbu}] [join [lmap net $over {$net getName}] {, }]]
    }
    set ::cells_cleared $moved
    figure "$moved cells moved from under clock wires, [dict size $rerouted] clock nets routed again"
    return [dict keys $rerouted]
}

# Legalize the edits with the unchanged cells locked, route the changed nets globally, and route
# in detail only those and the nets whose wires on li1 and met1 cross a new or moved cell, since
# those wires would block its pins. Clock nets keep their wires, but for one that got a diode.
proc reroute_changed {work} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    set moved [separate_ties]
    set clock_rerouted [clear_clock_wires]

    # Legalize again after those moves, since the legalizer's own record of the rows still holds
    # the old places, and the fillers would go on the moved cells (DPL-0005 in a trial).
    if {$moved + $::cells_cleared > 0} {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach {diode net} $::pending_diodes {
        [$diode findITerm DIODE] connect $net
    }
    set ::pending_diodes {}

    # Keep the clock nets' wires out of the routers' reach. The global router removes the wires
    # of every net that it routes again, and the detailed router rips up any wire that is not
    # fixed. In trials a branch of the core clock tree came back with 670 um of met1 in place of
    # met3, 0.91 ns of slew at ss, and hold at ss fell from +0.180 to -0.331 ns.
    set kept {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
            $wire detach
            lappend kept $net $wire
        }
    }
    # Route a clock net that got a diode without its non-default rule, as the ECO rounds do. The
    # incremental router can drop the rule of a tree net and then stop (GRT-0273, GRT-0183).
    clock_rules off
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
        -congestion_report_file $work/congestion.rpt
    clock_rules on
    foreach {net wire} $kept {
        $wire attach $net
    }
    set unwired 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
            incr unwired
        }
    }

    # Find the changed nets and the boxes of the changed cells, on a 10 um grid.
    set changed {}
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
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set changed [$iterm getNet] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $::nets_before [$net getName]] ||
            [dict get $::nets_before [$net getName]] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
            dict set changed $net 1
        }
    }
    set changed_count [dict size $changed]
    foreach net $clock_rerouted {
        dict set changed $net 1
    }

    # Add the nets whose low wires cross a changed cell.
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $changed $net] ||
            [set wire [$net getWire]] eq "NULL"} {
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
            dict set changed $net 1
        }
    }
    figure "$changed_count changed nets, $unwired nets without wires after the global route and\
        [expr {[dict size $changed] - $changed_count}] nets over changed cells routed again"

    foreach net [dict keys $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set held [hold_clock_wires]
    route_detail $work
    release_clock_wires $held
    return [dict keys $changed]
}

# Join a net's routed wire into a graph of segment ends and via points, in dbu, and find the
# distance along the wire from the point nearest a pin to every other point. A branch can leave a
# segment between its ends, so each segment is cut at every point that lies on it, and a point
# within 0.3 um of a segment counts as on it, since the ends of a pin's access wires and vias
# don't always meet exactly.
proc wire_distances {net iterm} {
    set segments {}
    set points {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                dict set points [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}] 1
                continue
            }
            if {[$box getDX] >= [$box getDY]} {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set segment [list [expr {[$box xMin] + [$box getDY] / 2}] $y [expr {[$box xMax] - [$box getDY] / 2}] $y]
            } else {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set segment [list $x [expr {[$box yMin] + [$box getDX] / 2}] $x [expr {[$box yMax] - [$box getDX] / 2}]]
            }
            lappend segments $segment
            lassign $segment x1 y1 x2 y2
            dict set points $x1,$y1 1
            dict set points $x2,$y2 1
        }
    }
    set edges {}
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        set on {}
        foreach point [dict keys $points] {
            lassign [split $point ,] x y
            if {$x >= $x1 - 300 && $x <= $x2 + 300 && $y >= $y1 - 300 && $y <= $y2 + 300} {
                lappend on [list [expr {max(0, min($x2 - $x1 + $y2 - $y1, $x - $x1 + $y - $y1))}] $point]
            }
        }
        set on [lsort -integer -index 0 $on]
        for {set index 1} {$index < [llength $on]} {incr index} {
            lassign [lindex $on $index-1] first_offset first
            lassign [lindex $on $index] second_offset second
            dict lappend edges $first [list $second [expr {$second_offset - $first_offset}]]
            dict lappend edges $second [list $first [expr {$second_offset - $first_offset}]]
        }
    }

    # Join the points inside each cell of the net, since the router can reach one pin at two
    # places and let the pin's own shape connect them.
    foreach pin [$net getITerms] {
        set box [[$pin getInst] getBBox]
        set inside {}
        foreach point [dict keys $points] {
            lassign [split $point ,] x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] &&
                ![[[$pin getInst] getMaster] isBlock]} {
                lappend inside $point
            }
        }
        for {set index 1} {$index < [llength $inside]} {incr index} {
            dict lappend edges [lindex $inside $index-1] [list [lindex $inside $index] 0]
            dict lappend edges [lindex $inside $index] [list [lindex $inside $index-1] 0]
        }
    }
    set source [nearest_point $edges $iterm]
    set distances [dict create $source 0]
    set previous {}
    set open [list $source]
    while {[llength $open] > 0} {
        set best 0
        for {set index 1} {$index < [llength $open]} {incr index} {
            if {[dict get $distances [lindex $open $index]] < [dict get $distances [lindex $open $best]]} {
                set best $index
            }
        }
        set node [lindex $open $best]
        set open [lreplace $open $best $best]
        foreach edge [dict get $edges $node] {
            if {[llength $edge] < 2} {
                continue
            }
            lassign $edge next length
            set distance [expr {[dict get $distances $node] + $length}]
            if {![dict exists $distances $next]} {
                lappend open $next
            } elseif {$distance >= [dict get $distances $next]} {
                continue
            }
            dict set distances $next $distance
            dict set previous $next $node
        }
    }
    list $edges $distances $previous
}

proc nearest_point {edges iterm} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach node [dict keys $edges] {
        if {[llength [dict get $edges $node]] == 0} {
            continue
        }
        lassign [split $node ,] node_x node_y
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# Split the nets over the slew or capacitance limit. A driver that is not at its largest size
# on a net without diodes is swapped for the largest, unless it is a register, whose clock net
# would have to be routed again. Elsewhere a buf_8 goes on the routed wire
# halfway from the driver to the farthest load over the limit, so that each part carries about
# a quarter of the wire's delay, and it drives the loads over the limit beyond it. Each diode
# goes with its nearest load. Functional clock nets belong to the tree and are left alone.
# The repeater's input ends a wire of up to 1.5 mm, so it gets a diode, which lets a buf_8
# carry 1,287 um of met3 or met4 where it carries 186 um alone.
# The test clock's feeds to the small domains' muxes carry no clock in func, where the
# earlier stages buffered them as data on placement estimates. The routed feed to the ring
# mux detours round the macros (2,235 um for 830 um between its ends in record 31), so it
# gets a buf_16 repeater like a data net, which shift then times as part of the ring tree.
proc functional_clock {iterm} {
    expr {[llength [get_property [sta_pin $iterm] clocks]] > 0}
}

remove_fillers
global_route -start_incremental -allow_congestion
note_layout

# Size up the cells of the paths that have less than 0.05 ns of setup at ss on the extracted
# wires. A repeater that an earlier round put on a slow net takes setup from the paths through it:
# in record 50 one buf_8 on the decoder's metric update enable took a path from +0.025 to
# -0.005 ns. Sizing keeps every net and its extracted wire, so the resizer times each move on the
# wires as routed, where a new buffer would bring a net that this session can only estimate.
# Every cell with a pin on a clock net is held, registers and clock gates among them: a new master
# moves the clock pin, and these rounds keep the clock wires as routed. The rounds time func
# only; shift is timed by the sign-off.
if {$setup < 0.05} {
    set held {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                dict set held $inst 1
                break
            }
        }
    }
    foreach cell [all_registers] {
        dict set held [sta::sta_to_db_inst $cell] 1
    }
    set held [lmap inst [dict keys $held] {expr {[$inst isDoNotTouch] ? [continue] : $inst}}]
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_pin_swap \
        -skip_buffer_removal -skip_size_down -verbose
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    set resized 0
    foreach inst [$block getInsts] {
        if {[dict exists $cells_before [$inst getName]] &&
            [lindex [dict get $cells_before [$inst getName]] 0] ne [$inst getMaster]} {
            incr resized
            figure [format "%s: %s to %s for setup" [$inst getName] \
                [string map {sky130_fd_sc_hd__ {}} [[lindex [dict get $cells_before [$inst getName]] 0] getName]] \
                [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]]
        }
    }
    figure [format "round %d: setup WNS %.3f ns at ss after %d cells sized up, %d cells on clock nets held" \
        $round [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] $resized [llength $held]]
}
set repeaters 0
set upsized 0
foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ([$net getSigType] eq "CLOCK" && [functional_clock $driver])} {
        figure "$name: functional clock net or no driving cell, left alone"
        continue
    }
    set repeater_cell sky130_fd_sc_hd__buf_8
    if {[$net getSigType] eq "CLOCK"} {
        set repeater_cell sky130_fd_sc_hd__buf_16
    }
    set master [[[$driver getInst] getMaster] getName]
    set sinks {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[is_diode $iterm]} {
            lappend diodes $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set clocked 0
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {![largest_size $master] && [llength $diodes] == 0 && !$clocked} {
        regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_\d+$} $master -> base
        foreach size {2 4 6 8 12 16} {
            if {[[ord::get_db] findMaster ${base}_$size] ne "NULL"} {
                set largest ${base}_$size
            }
        }
        [$driver getInst] swapMaster [[ord::get_db] findMaster $largest]
        incr upsized
        figure "$name: [string map {sky130_fd_sc_hd__ {}} $master] to [string map {sky130_fd_sc_hd__ {}} $largest]"
        continue
    }

    # Take the loads over the limit, or every load where the driver's own pin is over.
    set over [lmap entry [dict get $slow_nets $name] {lindex $entry 0}]
    set far {}
    foreach iterm $sinks {
        if {[get_full_name [sta_pin $iterm]] in $over} {
            lappend far $iterm
        }
    }
    if {[get_full_name [sta_pin $driver]] in $over || [llength $far] == 0} {
        set far $sinks
    }

    # Walk back from the farthest load to half its distance along the wire.
    lassign [wire_distances $net $driver] edges distances previous
    set farthest 0
    set reach {}
    foreach iterm $far {
        set node [nearest_point $edges $iterm]
        set distance [expr {[dict exists $distances $node] ? [dict get $distances $node] : 0}]
        dict set reach $iterm $distance
        if {$distance >= $farthest} {
            set farthest $distance
            set end $node
        }
    }
    if {$farthest == 0} {
        figure "$name: the routed wire does not join the driver to its loads, left alone"
        continue
    }
    set point $end
    set next $end
    while {[dict exists $previous $point] && [dict get $distances $point] > $farthest / 2.0} {
        set next $point
        set point [dict get $previous $point]
    }
    lassign [split $point ,] x y
    lassign [split $next ,] next_x next_y
    set step [expr {max(1, [dict get $distances $next] - [dict get $distances $point])}]
    set fraction [expr {min(1.0, max(0.0, ($farthest / 2.0 - [dict get $distances $point]) / $step))}]
    set x [expr {$x + ($next_x - $x) * $fraction}]
    set y [expr {$y + ($next_y - $y) * $fraction}]
    set half [expr {[dict get $distances $point] + $step * $fraction}]
    set moved [lmap iterm $far {expr {[dict get $reach $iterm] > $half ? $iterm : [continue]}}]
    set moved_diodes {}
    foreach diode $diodes {
        set nearest ""
        set best 1e18
        foreach iterm $sinks {
            if {[distance $diode $iterm] < $best} {
                set best [distance $diode $iterm]
                set nearest $iterm
            }
        }
        if {$nearest in $moved} {
            lappend moved_diodes $diode
        }
    }
    insert_buffer -load_pins [lmap iterm [concat $moved $moved_diodes] {sta_pin $iterm}] \
        -buffer_cell $repeater_cell -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name close_repeater_${round}_[incr repeaters]
    set repeater [[[lindex $moved 0] getNet] getFirstOutput]
    if {[$net getSigType] eq "CLOCK"} {
        [[[$repeater getInst] findITerm X] getNet] setSigType CLOCK
    }
    add_diodes [[$repeater getInst] findITerm A] 1
    figure [format "%s: %s %.0f um along the wire of %.0f um to the farthest load, for %d loads and %d diodes" \
        $name [string map {sky130_fd_sc_hd__ {}} $repeater_cell] [expr {$half / $dbu}] [expr {$farthest / $dbu}] \
        [llength $moved] [llength $moved_diodes]]
}

# Mend the antenna gates of the nets that no repeater split.
set rows {}
foreach row $antennas {
    set net [[$block findITerm [lindex $row 0]] getNet]
    if {![dict exists $nets_before [$net getName]] ||
        [dict get $nets_before [$net getName]] eq [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
        lappend rows $row
    }
}
mend_antennas $rows
figure "round $round: $repeaters repeaters, $upsized drivers upsized, $buffers_added antenna buffers,\
    $diodes_added diodes"
set changed [reroute_changed $work]

# Check the antennas on the new wires, and mend them once more. Only the changed nets can have
# new violations, but the whole check takes about 20 s.
for {set pass 1} {$pass <= 2} {incr pass} {
    check_antennas -report_file $work/antennas_pass_$pass.rpt
    set rows [antenna_violations $work/antennas_pass_$pass.rpt]
    figure "round $round, pass $pass: [llength $rows] gates over a ratio on the new wires"
    if {[llength $rows] == 0 || $pass == 2} {
        break
    }
    global_route -start_incremental -allow_congestion
    note_layout
    mend_antennas $rows
    set changed [reroute_changed $work]
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
write_db $::env(OUTPUT_DB)
