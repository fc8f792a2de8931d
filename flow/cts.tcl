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

# The core is cut into four columns and four rows of regions, named by column and row
# from the south-west corner, and each quadrant holds four of them.
set region_width [expr {($x_high - $x_low) / 4.0}]
set region_height [expr {($y_high - $y_low) / 4.0}]

proc region_of {x y} {
    set column [expr {min(3, max(0, int(($x - $::x_low) / $::region_width)))}]
    set row [expr {min(3, max(0, int(($y - $::y_low) / $::region_height)))}]
    return r$column$row
}

proc quadrant_of_region {region} {
    return [expr {[string index $region 2] < 2 ? "s" : "n"}][expr {[string index $region 1] < 2 ? "w" : "e"}]
}

# Split every core gate into one gate per region that holds its sinks, so that each leaf
# tree spans one region and needs two levels. Each copy keeps the enable and test enable.
# The original serves its largest region and keeps its name.
# Macro clock pins come off the gates here and go onto the leaf trees later, since the
# tree builder would otherwise give them a tree of their own.
set gate_count 0
set macro_pins {}
set leaf_roots {}
foreach gate [dict get $gates_of core_clk] {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    set macro_loads {}
    foreach load [loads_of $gated] {
        if {[[[$load getInst] getMaster] isBlock]} {
            lappend macro_loads $load
            continue
        }
        lassign [pin_point $load] x y
        dict lappend sinks [region_of $x $y] $load
    }

    # Give a macro clock pin the region of the gate's nearest flop, so that no region's
    # gate drives macro pins alone and every pin has a leaf tree to join.
    foreach load $macro_loads {
        lassign [pin_point $load] x y
        set best ""
        set best_distance 1e9
        dict for {region members} $sinks {
            foreach member $members {
                lassign [pin_point $member] member_x member_y
                set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
                if {$distance < $best_distance} {
                    set best $region
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            error "cts: [$gate getName] drives macro clock pins and no flop"
        }
        dict lappend sinks $best $load
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[lmap region [dict keys $sinks] {list $region [llength [dict get $sinks $region]]}]]]
    foreach {region count} $ranked {
        if {$region eq [lindex $ranked 0]} {
            set copy $gate
            set net $gated
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
            foreach pin {GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_$region"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
            foreach load [dict get $sinks $region] {
                $load disconnect
                $load connect $net
            }
        }
        foreach load [dict get $sinks $region] {
            if {[[[$load getInst] getMaster] isBlock]} {
                lappend macro_pins [list $load $net]
                $load disconnect
            }
        }
        dict lappend gates_in $region $copy
        lappend leaf_roots $net
        incr gate_count
    }
}
note "core_clk: $gate_count gates after splitting by region, [llength $macro_pins] macro clock pins held back"

# Run the trunk from the mux along the pin's edge and then to the centre, and build the
# H-tree from there. At ss a clkbuf_16 costs about 0.2 ns plus 1 ns per pF and a clkinv_16
# about 0.13 ns plus 0.66 ns per pF, so the trunk is an even number of clkinv_16 at most
# 1.25 mm apart, which keeps its slew near 0.3 ns at ss, and the H-tree's two levels are
# clkinv_16 as well. With clkbuf_16 there the latest sink came 0.22 ns later.
set tree_inverter sky130_fd_sc_hd__clkinv_16
set branch_cell sky130_fd_sc_hd__clkinv_16
lassign [[dict get $mux_of core_clk] getLocation] mux_x mux_y
set mux_x [um $mux_x]
set mux_y [um $mux_y]
set trunk_nets [add_run core_trunk $tree_inverter 1250.0 $mux_x $mux_y $centre_x $centre_y \
    [[[dict get $mux_of core_clk] findITerm X] getNet]]
set net [lindex $trunk_nets end]
note [format "core_clk trunk from %.0f %.0f to the centre, %d stages" $mux_x $mux_y [llength $trunk_nets]]

# The centre drives one inverter at each quadrant's tap, which drives one inverter for each
# region of the quadrant, beside it. Every gate sits at the tap of its region.
foreach quadrant {sw nw se ne} {
    set tap_x [expr {$centre_x + ([string index $quadrant 1] eq "w" ? -1 : 1) * $region_width}]
    set tap_y [expr {$centre_y + ([string index $quadrant 0] eq "s" ? -1 : 1) * $region_height}]
    lassign [free_point $tap_x $tap_y] tap_x tap_y
    set regions {}
    foreach region [lsort [dict keys $gates_in]] {
        if {[quadrant_of_region $region] eq $quadrant} {
            lappend regions $region
        }
    }
    if {[llength $regions] == 0} {
        continue
    }
    set quadrant_net [add_buffer core_branch_$quadrant $branch_cell $centre_x $centre_y $net {}]
    lappend trunk_nets $quadrant_net
    foreach region $regions {
        set column [string index $region 1]
        set row [string index $region 2]
        set region_x [expr {$x_low + ($column + 0.5) * $region_width}]
        set region_y [expr {$y_low + ($row + 0.5) * $region_height}]
        lassign [free_point $region_x $region_y] region_x region_y
        set region_loads [lmap gate [dict get $gates_in $region] {$gate findITerm CLK}]
        lappend trunk_nets [add_buffer core_branch_$region $branch_cell $tap_x $tap_y $quadrant_net $region_loads]
        set slot 0
        foreach gate [dict get $gates_in $region] {
            move_cell $gate [expr {$region_x + 24.0 * ($slot / 4)}] [expr {$region_y + 2.72 * ($slot % 4 - 1.5)}]
            incr slot
        }
        note [format "core_clk region %s at %.0f %.0f from the %s tap at %.0f %.0f, %d gates" \
            $region $region_x $region_y $quadrant $tap_x $tap_y $slot]
    }
}

# Route the trunk and H-tree at double width and spacing.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Leaf trees below every gate, a tree for each small domain and one for the test clock.
# Without the list of nets the builder would buffer the trunk again.
set core_roots $leaf_roots
foreach port {rx_clk0 rx_clk1 rx_clk2 ring_clk} {
    foreach gate [dict get $gates_of $port] {
        lappend leaf_roots [[$gate findITerm GCLK] getNet]
    }
}

# Legalize the scripted cells and hold them while the builder runs, since it would move
# each gate to the middle of its sinks and stretch the H-tree after it. Ties are placed
# without padding, as in placement, because the legalizer crashes in its padding check.
detailed_placement
set held {}
foreach inst [concat $scripted [dict values $mux_of] {*}[dict values $gates_of] {*}[dict values $gates_in]] {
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

# Pull the root buffer of each core tree beside its gate, and the test clock's beside its
# port buffer, so that the clkbuf_16 drives the wire to the middle of the sinks.
set pulled 0
foreach net [concat $core_roots $buffered(test_clk)] {
    set roots [tree_outputs $net]
    if {[llength $roots] == 1 && [llength [loads_of $net]] == 1} {
        lassign [pin_point [driver_of $net]] x y
        move_cell [lindex $roots 0] [expr {$x + 8.0}] $y
        incr pulled
    }
}
note "$pulled root buffers pulled beside their gates"

# Hang each macro's clock pins on a leaf buffer of their own, fed by the same net as the
# leaf buffer nearest to them in their gate's tree, so that they sit at the flops' depth.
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

proc leaf_nets {net} {
    set found {}
    foreach inst [tree_outputs $net] {
        lappend found {*}[leaf_nets [[$inst findITerm X] getNet]]
    }
    if {[llength $found] == 0 || [llength [direct_sinks $net]] > 0} {
        lappend found $net
    }
    return $found
}

foreach item $macro_pins {
    lassign $item pin root
    lassign [pin_point $pin] x y
    set best ""
    set best_distance 1e9
    foreach leaf [unique_nets [leaf_nets $root]] {
        lassign [pin_point [driver_of $leaf]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[[driver_of $best] getInst] findITerm A]
    if {$parent eq "NULL"} {
        # A gate with few sinks drives them without a tree.
        set parent $best
    } else {
        set parent [$parent getNet]
    }
    set name "[[$pin getInst] getName]_[[$pin getMTerm] getName]"
    $pin connect [add_buffer $name sky130_fd_sc_hd__clkbuf_16 $x $y $parent {}]
    note [format "macro pin %s/%s on its own leaf buffer beside %s, %.0f um away" [[$pin getInst] getName] \
        [[$pin getMTerm] getName] [$best getName] $best_distance]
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

# Balance the core trees at ss by delaying the early ones, first whole trees below their
# gates and then single leaf nets. The builder balances each tree alone, and its trees
# differ by up to three levels.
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

# Delay a whole tree below its gate, or only the sinks that a leaf net drives itself, with
# the new buffer in the middle of those sinks to keep their wires short.
proc delay_net {net cell level} {
    if {$level eq "tree"} {
        lassign [pin_point [driver_of $net]] x y
        insert_buffer -net [$net getName] -buffer_cell $cell -location [list [expr {$x + 6.0}] $y] \
            -buffer_name clock_balance -net_name clock_balance_net
        return
    }
    set x 0.0
    set y 0.0
    set sinks [direct_sinks $net]
    if {[llength $sinks] == 0} {
        return
    }
    foreach load $sinks {
        lassign [pin_point $load] load_x load_y
        set x [expr {$x + $load_x / [llength $sinks]}]
        set y [expr {$y + $load_y / [llength $sinks]}]
    }
    insert_buffer -load_pins [lmap load $sinks {sta_pin $load}] -buffer_cell $cell \
        -location [free_point $x $y] -buffer_name clock_balance -net_name clock_balance_net
}

# Give the far sinks of a leaf net a leaf buffer of their own, fed by the same net as the
# leaf's buffer, so that they keep the tree's depth. Sign-off holds register clock pins to
# 0.15 ns at tt, which is about 0.22 ns at ss on these nets. Routed wires added up to 0.1 ns
# to the placement estimate beside the SRAM data edges (record 18), so the limit here is lower.
set sink_slew_limit 0.17
set split 0
foreach root $core_roots {
    foreach leaf [unique_nets [leaf_nets $root]] {
        set slow {}
        foreach load [direct_sinks $leaf] {
            if {[get_property [sta_pin $load] slew_max] > $sink_slew_limit} {
                lappend slow $load
            }
        }
        set driver [[driver_of $leaf] getInst]
        if {[llength $slow] == 0 || [$driver findITerm A] eq "NULL"} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach load $slow {
            lassign [pin_point $load] load_x load_y
            set x [expr {$x + $load_x / [llength $slow]}]
            set y [expr {$y + $load_y / [llength $slow]}]
        }
        if {[llength $slow] == [llength [direct_sinks $leaf]]} {
            move_cell $driver $x $y
        } else {
            add_buffer "[$leaf getName]_far" sky130_fd_sc_hd__clkbuf_16 $x $y [[$driver findITerm A] getNet] $slow
        }
        incr split
    }
}
note "$split leaf nets split or their buffer moved for slew at their far sinks"
estimate_parasitics -placement

set balance_buffers 0
foreach {level window cell rounds} {tree 0.35 sky130_fd_sc_hd__clkbuf_8 6 leaf 0.45 sky130_fd_sc_hd__clkbuf_16 4} {
    for {set round 0} {$round < $rounds} {incr round} {
        set nets {}
        foreach root $core_roots {
            lappend nets {*}[expr {$level eq "tree" ? [list $root] : [unique_nets [leaf_nets $root]]}]
        }
        set arrivals [lmap net $nets {
            latest_arrival [expr {$level eq "tree" ? [sink_pins $net] : [lmap load [direct_sinks $net] {sta_pin $load}]}]
        }]
        set target [tcl::mathfunc::max {*}$arrivals]
        set early 0
        foreach net $nets arrival $arrivals {
            if {$arrival < $target - $window} {
                delay_net $net $cell $level
                incr early
            }
        }
        note [format "balance %s round %d: latest %.3f ns, %d nets delayed" $level $round $target $early]
        incr balance_buffers $early
        if {$early == 0} {
            break
        }
        estimate_parasitics -placement
    }
}
note "$balance_buffers balancing buffers"

# legalize
detailed_placement
check_placement

# Time the built tree and mend setup and hold, as the flow does after its own tree.
read_mode func
estimate_parasitics -placement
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
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
close $report

write_db $output
