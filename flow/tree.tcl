# Lohja-DEMOD H-tree drivers moved off macro detours

source flow/load.tcl
source flow/repair.tcl
load_stage $::env(INPUT_DB)
set ::clock_tree_built 1
read_mode func
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc figure {text} {
    puts "tree: $text"
}

# The tree step places each H-tree driver at its parent cell's centre and its loads at the centre
# of the child cell, without regard to the macros between them. In run 47 the branch to the cell
# west of the lane 2 buffer had its driver below that macro and its loads above it, and its wire
# ran round the macro's west end (1,684 um for 839 um). Its sinks came 0.25 ns after the rest of
# the tree and set the core clock's insertion at 3.634 ns. A driver whose guides are over twice
# the distance to its loads' centre, and over 500 um longer, therefore moves to the corner of the
# macro in its way that is nearest to both its loads and its own driver, outside the macro's
# halo, so that both its wires run in channels. The first level starts at the trunk's end, and
# the last level drives gate copies spread over its cell, so only the levels between are judged.
set margin [expr {round(30 * $dbu)}]
set macros {}
set last 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
    if {[regexp {^core_branch_(\d+)_} [$inst getName] -> level]} {
        set last [expr {max($last, $level)}]
    }
}

# Judge each driver by the length of its guide boxes along their longer sides.
set moves {}
foreach inst [$block getInsts] {
    if {![regexp {^core_branch_(\d+)_} [$inst getName] -> level] || $level == 1 || $level == $last} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    lassign [[$inst findITerm Y] getAvgXY] found x y
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set load_x 0.0
    set load_y 0.0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set load_x [expr {$load_x + $pin_x / [llength $loads]}]
        set load_y [expr {$load_y + $pin_y / [llength $loads]}]
    }
    set direct [expr {(abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
    set length 0.0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy]) / $dbu}]
    }
    if {$length < 2.0 * $direct || $length < $direct + 500.0} {
        continue
    }

    # Take the macro corner with the shortest way to the loads and to the parent's driver.
    lassign [[[[[$inst findITerm A] getNet] getFirstOutput] getInst] getLocation] parent_x parent_y
    set best ""
    set best_cost 1e18
    foreach box $macros {
        if {[$box xMax] < min($x, $load_x) || [$box xMin] > max($x, $load_x) ||
            [$box yMax] < min($y, $load_y) || [$box yMin] > max($y, $load_y)} {
            continue
        }
        foreach corner_x [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]] {
            foreach corner_y [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]] {
                set cost [expr {abs($corner_x - $load_x) + abs($corner_y - $load_y) +
                                abs($corner_x - $parent_x) + abs($corner_y - $parent_y)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $corner_x $corner_y]
                }
            }
        }
    }
    if {$best eq ""} {
        continue
    }
    dict set moves $inst $best
    figure [format "%s: guides of %.0f um for %.0f um to its loads, moved to %.0f %.0f" [$inst getName] \
        $length $direct [expr {[lindex $best 0] / $dbu}] [expr {[lindex $best 1] / $dbu}]]
}
figure "[dict size $moves] H-tree drivers moved"

# Legalize the moved drivers with every other cell locked, and route their nets again globally
# with the clock nets' rule off, as the downsizing does. The router only warns of overflow on an
# incremental route (GRT-0115), so its message stops the stage.
if {[dict size $moves] > 0} {
    global_route -start_incremental -allow_congestion
    dict for {inst place} $moves {
        $inst setLocation [expr {[lindex $place 0] - [[$inst getMaster] getWidth] / 2}] [lindex $place 1]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moves $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    clock_rules off
    utl::teeStringBegin
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
    set text [utl::teeStringEnd]
    clock_rules on
    if {[string match *GRT-0115* $text]} {
        error "tree: the incremental global route after moving tree drivers left overflow"
    }
    check_placement
}
write_db $::env(OUTPUT_DB)
