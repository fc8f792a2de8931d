# Lohja-DEMOD trial clock tree

source flow/load.tcl

set input [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : "build/scan_cts/3_place.odb"}]
set output [expr {[info exists ::env(OUTPUT_DB)] ? $::env(OUTPUT_DB) : "build/scan_cts/4_cts.odb"}]
load_stage $input
read_mode func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open [file join [file dirname $output] cts.rpt] w]

proc note {text} {
    puts "cts: $text"
    puts $::report $text
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "cts: [$net getName] has no driver"
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Places that take no cell: macros with their halo and a margin, and the keep-out, whose
# routing obstructions cover it from the die corner.
set core [$block getCoreArea]
set margin 10.0
set forbidden {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend forbidden [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
                                [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "met1"} {
        lappend forbidden [list [um [$box xMin]] [um [$box yMin]] \
                                [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
    }
}

# Move a point into the core and out of every forbidden box, by the shortest way out.
proc free_point {x y} {
    set core $::core
    for {set round 0} {$round < 8} {incr round} {
        set x [expr {min(max($x, [um [$core xMin]] + 5.0), [um [$core xMax]] - 5.0)}]
        set y [expr {min(max($y, [um [$core yMin]] + 5.0), [um [$core yMax]] - 5.0)}]
        set moved 0
        foreach box $::forbidden {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
                lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
                set moved 1
            }
        }
        if {!$moved} {
            return [list $x $y]
        }
    }
    error "cts: no free place near $x $y"
}

# Put a buffer or inverter between a net and some of its loads, centred on a point, and
# give the new net the cell's name.
proc add_buffer {name master x y net loads} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master]
    lassign [free_point $x $y] x y
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    lappend ::scripted $inst
    $inst setLocation [expr {round(($x - [um [$master getWidth]] / 2.0) * $::dbu)}] \
        [expr {round(($y - [um [$master getHeight]] / 2.0) * $::dbu)}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    [$inst findITerm A] connect $net
    [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $output
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    return $output
}

# Find the clock buffers that a net drives. The builder's dummy loads are buffers with no
# output net, which are passed over.
proc tree_outputs {net} {
    set found {}
    foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[regexp {__clkbuf_} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

proc move_cell {inst x y} {
    lassign [free_point $x $y] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round(($x - [um [$master getWidth]] / 2.0) * $::dbu)}] \
        [expr {round(($y - [um [$master getHeight]] / 2.0) * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# Drive a net's loads over a long way with cells spaced along an L from one point to
# another, first along x. Inverters come in pairs. The last net is returned.
proc add_run {name master spacing x0 y0 x1 y1 net} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {int(ceil($length / $spacing))}]
    if {[string match *inv* $master]} {
        set stages [expr {2 * int(ceil($stages / 2.0))}]
    }
    set nets {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {$stage * $length / $stages}]
        set run_x [expr {min($along, abs($x1 - $x0))}]
        set x [expr {$x0 + ($x1 > $x0 ? $run_x : -$run_x)}]
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * max(0.0, $along - abs($x1 - $x0))}]
        set net [add_buffer $name$stage $master $x $y $net [loads_of $net]]
        lappend nets $net
    }
    return $nets
}

# Find a port's pin on the core edge, where its buffer goes.
proc port_point {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [free_point [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# clock roots
set scripted {}
set ports {core_clk rx_clk0 rx_clk1 rx_clk2 ring_clk}
foreach port $ports {
    set mux ""
    foreach load [loads_of [[$block findBTerm $port] getNet]] {
        if {[string match *mux2* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "A0"} {
            set mux [$load getInst]
        }
    }
    if {$mux eq ""} {
        error "cts: $port reaches no clock mux"
    }
    set gates {}
    foreach load [loads_of [[$mux findITerm X] getNet]] {
        if {![string match *dlclkp* [[[$load getInst] getMaster] getName]]} {
            error "cts: [[$load getInst] getName] hangs on the root of $port without a clock gate"
        }
        lappend gates [$load getInst]
    }
    dict set mux_of $port $mux
    dict set gates_of $port $gates
    note "$port: mux [$mux getName], [llength $gates] clock gates"
}

# Buffer each clock port. The test clock's tree starts at a buf_16, since the builder
# leaves alone a net that a clock buffer drives. core_clk has no port buffer and a mux2_8,
# to save 0.25 ns of its insertion at ss, since its mux sits at the port and is its only load.
foreach port [concat $ports test_clk] {
    set net [[$block findBTerm $port] getNet]
    lassign [port_point $port] x y
    if {$port eq "core_clk"} {
        [dict get $mux_of $port] swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
        set port_at($port) [list $x $y]
        continue
    }
    set cell [expr {$port eq "test_clk" ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
    set buffered($port) [add_buffer ${port}_port $cell $x $y $net [loads_of $net]]
    set port_at($port) [list $x $y]
}

# Put each mux beside its port buffer, and each gate of a small domain on the middle of
# its sinks.
foreach port $ports {
    move_cell [dict get $mux_of $port] {*}[lmap value $port_at($port) {expr {$value + 8.0}}]
}
foreach port {rx_clk0 rx_clk1 rx_clk2 ring_clk} {
    foreach gate [dict get $gates_of $port] {
        set xs {}
        set ys {}
        foreach load [loads_of [[$gate findITerm GCLK] getNet]] {
            lassign [pin_point $load] x y
            lappend xs $x
            lappend ys $y
        }
        set gate_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set gate_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        move_cell $gate $gate_x $gate_y
        lassign $port_at($port) port_x port_y
        if {abs($gate_x - $port_x) + abs($gate_y - $port_y) > 400.0} {
            set root [[[dict get $mux_of $port] findITerm X] getNet]
            set run [add_run ${port}_root sky130_fd_sc_hd__clkbuf_16 1000.0 $port_x $port_y $gate_x $gate_y $root]
            note "$port: [llength $run] buffers from the mux to the gate"
        }
    }
}

# sinks of core_clk and their box
set x_low 1e9
set y_low 1e9
set x_high -1e9
set y_high -1e9
foreach gate [dict get $gates_of core_clk] {
    foreach load [loads_of [[$gate findITerm GCLK] getNet]] {
        lassign [pin_point $load] x y
        set x_low [expr {min($x_low, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set x_high [expr {max($x_high, $x)}]
        set y_high [expr {max($y_high, $y)}]
    }
}
set centre_x [expr {($x_low + $x_high) / 2.0}]
set centre_y [expr {($y_low + $y_high) / 2.0}]
note [format "core_clk sinks span %.0f %.0f to %.0f %.0f, centre %.0f %.0f" $x_low $y_low $x_high $y_high $centre_x $centre_y]

# The sinks' box is cut into a grid of cells, halved in both directions at every level of
# the H-tree, and cells are named by column and row from the south-west corner.
set branch_cells [lrepeat 4 sky130_fd_sc_hd__clkinv_16]
set levels [llength $branch_cells]
set grid [expr {1 << $levels}]
set cell_width [expr {($x_high - $x_low) / $grid}]
set cell_height [expr {($y_high - $y_low) / $grid}]

proc cell_of {x y} {
    set column [expr {min($::grid - 1, max(0, int(($x - $::x_low) / $::cell_width)))}]
    set row [expr {min($::grid - 1, max(0, int(($y - $::y_low) / $::cell_height)))}]
    return [list $column $row]
}

# Estimate a cluster's load as its pins plus a Steiner tree of 0.7 times the root of its
# size times its box's area, or its box's half perimeter where that is longer, on the
# platform's clock layer (met3, 0.215 fF per um).
set wire_cap 0.000215
set leaf_load_limit 0.09
set macro_pin_cap 0.0069
set flop_pin_cap 0.0020

proc cluster_load {members} {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [expr {max($width + $height, 0.7 * sqrt([llength $members] * $width * $height))}]
    return [expr {[tcl::mathop::+ 0.0 {*}[lmap member $members {lindex $member 2}]] + $wire * $::wire_cap}]
}

# Halve a cluster across its longer side until each part is under the load limit.
proc split_cluster {members} {
    if {[llength $members] < 2 || [cluster_load $members] <= $::leaf_load_limit} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 $half-1]] [split_cluster [lrange $sorted $half end]]]
}

proc centroid {members} {
    set count [llength $members]
    return [list [expr {[tcl::mathop::+ 0.0 {*}[lmap member $members {lindex $member 0}]] / $count}] \
                 [expr {[tcl::mathop::+ 0.0 {*}[lmap member $members {lindex $member 1}]] / $count}]]
}

# Follow a net back through buffers and report whether scan_en drives it.
proc from_scan_enable {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Clone every core gate down to its clusters of sinks. A gate's sinks are grouped by fence,
# and each group is halved until its load fits one clkbuf_16.
# Each cluster gets a copy of the gate and a clkbuf_16 at its centre, so every sink lies
# exactly one gate and one buffer below the H-tree. The original gate serves its largest
# cluster and keeps its name.
# A constant enable gets a tie cell of its own at every copy, and the test enable comes from
# the scan enable net of the cluster's first flop, so that neither crosses the core.
set copies {}
set copies_in {}
set core_roots {}
set tie_count 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $gates_of core_clk]] {
    set gated [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach load [lsort -command {apply {{a b} {string compare \
            "[[$a getInst] getName]/[[$a getMTerm] getName]" "[[$b getInst] getName]/[[$b getMTerm] getName]"}}} \
            [loads_of $gated]] {
        set inst [$load getInst]
        lassign [pin_point $load] x y
        set macro [[$inst getMaster] isBlock]
        set fence [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
        set cap [expr {$macro ? $macro_pin_cap : $flop_pin_cap}]
        dict lappend groups $fence [list $x $y $cap $load]
    }
    set clusters {}
    foreach key [lsort [dict keys $groups]] {
        foreach members [split_cluster [dict get $groups $key]] {
            lappend clusters [list $key $members]
        }
    }
    set clusters [lsort -decreasing -command {apply {{a b} {
        expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $clusters]

    set enable [[$gate findITerm GATE] getNet]
    set enable_driver [driver_of $enable]
    set tied [string match *conb* [[[$enable_driver getInst] getMaster] getName]]
    set counts {}
    set kept 0
    foreach cluster $clusters {
        lassign $cluster fence members
        lassign [free_point {*}[centroid $members]] x y
        lassign [cell_of $x $y] column row
        dict incr counts "$column $row"
        set suffix c[format %02d%02d $column $row]_[dict get $counts "$column $row"]
        if {!$kept && $fence eq ""} {
            set kept 1
            set copy $gate
            set net $gated
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
            set net [odb::dbNet_create $block "[$gated getName]_$suffix"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            if {$tied} {
                set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "[$copy getName]_tie"]
                set tie_net [odb::dbNet_create $block "[$copy getName]_enable"]
                [$tie findITerm [[$enable_driver getMTerm] getName]] connect $tie_net
                [$copy findITerm GATE] connect $tie_net
                move_cell $tie [expr {$x - 14.0}] $y
                incr tie_count
            } else {
                [$copy findITerm GATE] connect $enable
            }
            set scan_net [[$gate findITerm SCE] getNet]
            foreach member $members {
                set pin [[[lindex $member 3] getInst] findITerm SCE]
                if {$pin ne "NULL" && [from_scan_enable [$pin getNet]]} {
                    set scan_net [$pin getNet]
                    break
                }
            }
            if {![from_scan_enable $scan_net]} {
                error "cts: no scan enable net found for [$copy getName]"
            }
            [$copy findITerm SCE] connect $scan_net
        }
        move_cell $copy [expr {$x - 8.0}] $y
        add_buffer "[$net getName]_leaf" sky130_fd_sc_hd__clkbuf_16 $x $y $net [lmap member $members {lindex $member 3}]
        if {$fence ne ""} {
            set group [$block findGroup $fence]
            foreach inst [list $copy [[driver_of [[lindex $members 0 3] getNet]] getInst]] {
                if {[$inst getGroup] eq "NULL"} {
                    $group addInst $inst
                }
            }
        }
        lappend copies $copy
        dict lappend copies_in "$column $row" $copy
        lappend core_roots $net
    }
    if {!$kept} {
        error "cts: [$gate getName] has no sinks outside the fences"
    }
}
note "core_clk: [llength $copies] gate copies with a leaf buffer each, $tie_count enable ties"

# Run the trunk from the mux along the pin's edge and then to the centre. Its clkinv_16 come
# in pairs at most 1.25 mm apart, which holds the slew near 0.45 ns at ss.
set tree_inverter sky130_fd_sc_hd__clkinv_16
lassign [[dict get $mux_of core_clk] getLocation] mux_x mux_y
set mux_x [um $mux_x]
set mux_y [um $mux_y]
set trunk_nets [add_run core_trunk $tree_inverter 1250.0 $mux_x $mux_y $centre_x $centre_y \
    [[[dict get $mux_of core_clk] findITerm X] getNet]]
note [format "core_clk trunk from %.0f %.0f to the centre, %d stages" $mux_x $mux_y [llength $trunk_nets]]

# Every path from the mux to a gate copy must pass an even number of inverters, since the
# gates' latches would otherwise open on the wrong phase.
set inverters [llength $trunk_nets]
foreach cell $branch_cells {
    incr inverters [string match *inv* $cell]
}
if {$inverters % 2} {
    error "cts: $inverters inverters from the mux to the gates"
}

# Build the H-tree. Each cell's centre holds one driver for each of its four quarters that
# contain a gate copy, which drives the wire to the quarter's centre, and the drivers of
# the last level drive the clock pins of the copies in their cell.
proc build_branch {level column row x y net} {
    set cell [lindex $::branch_cells $level-1]
    set size [expr {1 << ($::levels - $level)}]
    set nets {}
    foreach {dx dy} {0 0 0 1 1 0 1 1} {
        set child_column [expr {2 * $column + $dx}]
        set child_row [expr {2 * $row + $dy}]
        set gates {}
        dict for {place members} $::copies_in {
            lassign $place leaf_column leaf_row
            if {$leaf_column / $size == $child_column && $leaf_row / $size == $child_row} {
                lappend gates {*}$members
            }
        }
        if {[llength $gates] == 0} {
            continue
        }
        set child_x [expr {$::x_low + ($child_column + 0.5) * $size * $::cell_width}]
        set child_y [expr {$::y_low + ($child_row + 0.5) * $size * $::cell_height}]
        set loads [expr {$level == $::levels ? [lmap gate $gates {$gate findITerm CLK}] : {}}]
        set branch [add_buffer core_branch_$level\_[format %02d%02d $child_column $child_row] $cell $x $y $net $loads]
        lappend nets $branch
        if {$level < $::levels} {
            lassign [free_point $child_x $child_y] child_x child_y
            lappend nets {*}[build_branch [expr {$level + 1}] $child_column $child_row $child_x $child_y $branch]
        } else {
            note [format "core_clk cell %d %d driven from %.0f %.0f, %d gate copies" \
                $child_column $child_row $x $y [llength $gates]]
        }
    }
    return $nets
}

set branch_nets [build_branch 1 0 0 $centre_x $centre_y [lindex $trunk_nets end]]
note "core_clk H-tree: [llength $branch_nets] drivers on $levels levels"

# Route the trunk and H-tree at double width and spacing.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach net [concat $trunk_nets $branch_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Trees for each small domain and one for the test clock. Without the list of nets the
# builder would buffer the core tree again.
set leaf_roots {}
foreach port {rx_clk0 rx_clk1 rx_clk2 ring_clk} {
    foreach gate [dict get $gates_of $port] {
        lappend leaf_roots [[$gate findITerm GCLK] getNet]
    }
}

# Legalize the scripted cells and hold them while the builder runs, since it would move
# each gate copy to the middle of the sinks on its net. Ties are placed without padding, as
# in placement, because the legalizer crashes in its padding check.
detailed_placement
set held {}
foreach inst [concat $scripted [dict values $mux_of] {*}[dict values $gates_of] $copies] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}

# The builder splits the list at spaces itself, so the names go as one plain string.
set tree_nets [join [lmap net [concat $leaf_roots $buffered(test_clk)] {$net getName}] " "]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable -apply_ndr none
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Pull the test clock's root buffer beside its port buffer, so that the clkbuf_16 drives the
# wire to the middle of the sinks.
set roots [tree_outputs $buffered(test_clk)]
if {[llength $roots] == 1 && [llength [loads_of $buffered(test_clk)]] == 1} {
    lassign [pin_point [driver_of $buffered(test_clk)]] x y
    move_cell [lindex $roots 0] [expr {$x + 8.0}] $y
    note "test_clk root buffer pulled beside its port buffer"
}

proc direct_sinks {net} {
    set sinks {}
    foreach load [loads_of $net] {
        if {![regexp {__clkbuf_} [[[$load getInst] getMaster] getName]]} {
            lappend sinks $load
        }
    }
    return $sinks
}

# Nets by name, each once. Sorted as handles, whose text holds an address, the order of the
# leaves, and with it the buffers' names and places, changed from one run to the next.
proc unique_nets {nets} {
    set by_name {}
    foreach net $nets {
        dict set by_name [$net getName] $net
    }
    return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

# Keep each lane's tree inside its fence, since clock buffers join no group by themselves.
proc tree_buffers {net} {
    set found {}
    foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[regexp {__clkbuf_} [[$inst getMaster] getName]]} {
            lappend found $inst
            if {[[$inst findITerm X] getNet] ne "NULL"} {
                lappend found {*}[tree_buffers [[$inst findITerm X] getNet]]
            }
        }
    }
    return $found
}

foreach lane {0 1 2} {
    set group [$block findGroup rx_lane$lane]
    if {$group eq "NULL"} {
        error "cts: fence rx_lane$lane is missing"
    }
    set members [list [[driver_of $buffered(rx_clk$lane)] getInst]]
    foreach gate [dict get $gates_of rx_clk$lane] {
        lappend members {*}[tree_buffers [[$gate findITerm GCLK] getNet]]
    }
    set added 0
    foreach inst $members {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr added
        }
    }
    note "rx_clk$lane: $added clock buffers added to fence rx_lane$lane"
}

# Balance the core tree at ss on the placement estimate.
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement

proc sink_pins {net} {
    set pins {}
    foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[regexp {__clkbuf_} [[$inst getMaster] getName]]} {
            if {[[$inst findITerm X] getNet] ne "NULL"} {
                lappend pins {*}[sink_pins [[$inst findITerm X] getNet]]
            }
        } else {
            lappend pins [sta_pin $load]
        }
    }
    return $pins
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

# Give the far sinks of a leaf net a clkbuf_16 of their own beside the leaf's buffer, fed by
# the same gate copy, so that they keep the tree's depth and the gate's output stays short.
# Sign-off holds register clock pins to 0.15 ns at tt, which is about 0.22 ns at ss on these
# nets. Routed wires added up to 0.1 ns to the placement estimate beside the SRAM data edges
# (record 18), so the limit here is lower.
set sink_slew_limit 0.17
set split 0
foreach root [unique_nets $core_roots] {
    foreach leaf_buffer [tree_outputs $root] {
        set leaf [[$leaf_buffer findITerm X] getNet]
        set slow {}
        foreach load [direct_sinks $leaf] {
            if {[get_property [sta_pin $load] slew_max] > $sink_slew_limit} {
                lappend slow $load
            }
        }
        if {[llength $slow] == 0 || [llength $slow] == [llength [direct_sinks $leaf]]} {
            continue
        }
        lassign [pin_point [$leaf_buffer findITerm A]] x y
        add_buffer "[$leaf getName]_far" sky130_fd_sc_hd__clkbuf_16 [expr {$x + 6.0}] $y $root $slow
        incr split
    }
}
note "$split leaf nets split for slew at their far sinks"
estimate_parasitics -placement

# Delay the gate copies whose sinks come early with a clkbuf_8 on their clock pin, which
# keeps every sink one gate and one leaf buffer below the H-tree.
set window 0.35
set balance_buffers 0
for {set round 0} {$round < 4} {incr round} {
    set arrivals [lmap copy $copies {latest_arrival [sink_pins [[$copy findITerm GCLK] getNet]]}]
    set target [tcl::mathfunc::max {*}$arrivals]
    set early 0
    foreach copy $copies arrival $arrivals {
        if {$arrival < $target - $window} {
            lassign [pin_point [$copy findITerm CLK]] x y
            set clock_net [[$copy findITerm CLK] getNet]
            add_buffer "[$copy getName]_balance$round" sky130_fd_sc_hd__clkbuf_8 [expr {$x - 6.0}] $y \
                $clock_net [list [$copy findITerm CLK]]
            incr early
        }
    }
    note [format "balance round %d: latest %.3f ns, %d gate copies delayed" $round $target $early]
    incr balance_buffers $early
    if {$early == 0} {
        break
    }
    estimate_parasitics -placement
}
note "$balance_buffers balancing buffers"

# legalize
detailed_placement
check_placement

# Time the built tree and mend setup and hold, as the flow does after its own tree. The
# enables of the gate copies are now data nets with hundreds of loads, which the design
# repair buffers first.
read_mode func
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -hold -hold_margin 0.05 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# In shift every domain runs on test_clk, and the small domains' trees are short. Delay
# test_clk at each small domain's mux until its sinks meet the core's, since the paths
# between domains would otherwise need hold buffers by the thousand. The delay cells sit
# on the muxes' test inputs only, so func mode keeps its insertion. OpenSTA can't read
# shift.sdc over func.sdc (the port delays have reference pins), so shift is set up here
# by hand. The functional clocks stop at the muxes, and only paths inside the block are
# timed on test_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
create_clock -name test_clk -period 50.0 [get_ports test_clk]
set_clock_uncertainty -hold 0.050 [get_clocks test_clk]
set_propagated_clock [get_clocks test_clk]
estimate_parasitics -placement
set core_sinks {}
foreach net $core_roots {
    lappend core_sinks {*}[sink_pins $net]
}
set core_latest [latest_arrival $core_sinks]
set delay_cell sky130_fd_sc_hd__clkdlybuf4s25_2
set delay_step 0.6
foreach port {rx_clk0 rx_clk1 rx_clk2 ring_clk} {
    set mux [dict get $mux_of $port]
    set sinks {}
    foreach gate [dict get $gates_of $port] {
        lappend sinks {*}[sink_pins [[$gate findITerm GCLK] getNet]]
    }
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        set gap [expr {$core_latest - [latest_arrival $sinks]}]
        if {$gap < $delay_step} {
            break
        }
        lassign [pin_point [$mux findITerm A1]] x y
        for {set count 0} {$count < int($gap / $delay_step)} {incr count} {
            set inserted [insert_buffer -load_pins [sta_pin [$mux findITerm A1]] -buffer_cell $delay_cell \
                -location [free_point [expr {$x + 6.0 * ($added + 1)}] $y] -buffer_name test_balance \
                -net_name test_balance_net]
            if {[$mux getGroup] ne "NULL"} {
                [$mux getGroup] addInst [sta::sta_to_db_inst $inserted]
            }
            incr added
        }
        estimate_parasitics -placement
    }
    note [format "shift: %s sinks at %.3f ns against the core's %.3f ns after %d delay cells" \
        $port [latest_arrival $sinks] $core_latest $added]
}
repair_timing -hold -hold_margin 0.05 -verbose

# Even out the bits of each Gray pointer bus. The shift hold repair puts a delay cell on some bits
# of a bus and not on others, but in func the bits cross to another clock and must arrive within
# 1.0 ns of each other (run 50's clock tree had 1.09 ns on write1). A bit more than 0.6 ns ahead
# of its bus's latest bit gets a delay cell before its first synchronizer stage, which only adds
# to its shift hold slack.
proc gray_delay {pin} {
    set path [[lindex [find_timing_paths -to $pin -path_delay max] 0] path]
    foreach step [$path pins] {
        if {[get_property $step direction] eq "input" && [get_property $step lib_pin_name] eq "CLK"} {
            set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            return [expr {$arrival - [get_property $step arrival_max_rise]}]
        }
    }
    error "cts: no source flop ahead of [get_full_name $pin]"
}

set gray_cell sky130_fd_sc_hd__dlygate4sd3_1
foreach lane {0 1 2} {
    foreach pattern [list g_lane?$lane?.u_frontend/u_write_pointer_sync/stage1*/D \
                          g_lane?$lane?.u_capture/u_read_pointer_sync/stage1*/D] {
        for {set round 0} {$round < 2} {incr round} {
            set delays [lmap pin [get_pins $pattern] {list $pin [gray_delay $pin]}]
            if {[llength $delays] != 4} {
                error "cts: [llength $delays] bits match $pattern"
            }
            set latest [tcl::mathfunc::max {*}[lmap entry $delays {lindex $entry 1}]]
            set added 0
            foreach entry $delays {
                lassign $entry pin delay
                if {$latest - $delay <= 0.6} {
                    continue
                }
                set iterm [sta::sta_to_db_pin $pin]
                set inserted [insert_buffer -load_pins $pin -buffer_cell $gray_cell \
                    -location [pin_point $iterm] -buffer_name gray_balance -net_name gray_balance_net]
                set group [[$iterm getInst] getGroup]
                if {$group ne "NULL"} {
                    $group addInst [sta::sta_to_db_inst $inserted]
                }
                note [format "gray: %s at %.3f ns against %.3f ns, delay cell added" [get_full_name $pin] $delay $latest]
                incr added
            }
            if {$added == 0} {
                break
            }
            estimate_parasitics -placement
        }
    }
}

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
close $report

write_db $output
