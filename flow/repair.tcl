# Lohja-DEMOD repair helpers

# The resizer leaves nets that a mode holds constant alone, which left the scan enable and
# test mode trees unbuffered, so their case analysis is lifted while repair_design runs. The
# values are those of the mode's SDC.
proc repair_design_unheld {mode args} {
    set held [expr {$mode eq "func" ? {test_mode 0 scan_en 0 scan_in* 0} : {test_mode 1 scan_en 1}}]
    foreach {port value} $held {
        unset_case_analysis [get_ports $port]
    }
    repair_design {*}$args
    foreach {port value} $held {
        set_case_analysis $value [get_ports $port]
    }
}

# The resizer also never visits a net without a timed path, such as the FFT's unused twiddle
# and butterfly terms, which still count against the slew limit. Each such net's driver is
# swapped for the strongest size of its own cell, in up to three rounds, since a stronger cell
# loads its own driver more.
proc upsize_slow_drivers {} {
    for {set round 1} {$round <= 3 && [sta::max_slew_violation_count] > 0} {incr round} {
        upsize_round $round
    }
}

proc upsize_round {round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
        }
    }
    set swapped 0
    foreach inst [dict keys $drivers] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> base size]} {
            continue
        }
        set strongest $master
        foreach candidate {2 4 8 12 16} {
            set cell "${base}_$candidate"
            if {$candidate > $size && [[ord::get_db] findMaster $cell] ne "NULL"} {
                set strongest $cell
            }
        }
        if {$strongest ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $strongest]
            incr swapped
        }
    }
    puts "repair: round $round, [dict size $drivers] drivers of nets over the slew limit, $swapped upsized"
}

# The global router's antenna check misses a diode that legalizing moved into the next routing
# cell, so each later round of repair_antennas adds more beside the same gate. Up to 52 stood
# on one SRAM input, and they made most of the slew violations at sign-off. Each gate keeps the
# diodes nearest to it, two beside a cell and eight beside a macro pin, whose gate area is small.
proc prune_diodes {} {
    set block [ord::get_db_block]
    set removed 0
    set pruned_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set diodes {}
        set gates {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match *__diode_* [[$inst getMaster] getName]]} {
                lappend diodes $inst
            } elseif {[$iterm isInputSignal]} {
                lappend gates $iterm
            }
        }
        if {[llength $diodes] <= 2 || [llength $gates] == 0} {
            continue
        }
        set near {}
        foreach diode $diodes {
            lassign [$diode getLocation] diode_x diode_y
            set best ""
            set best_distance 1e18
            foreach gate $gates {
                lassign [$gate getAvgXY] found x y
                set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
                if {$distance < $best_distance} {
                    set best $gate
                    set best_distance $distance
                }
            }
            dict lappend near $best [list $best_distance $diode]
        }
        set before $removed
        dict for {gate candidates} $near {
            set keep [expr {[[$gate getInst] isBlock] ? 8 : 2}]
            foreach candidate [lrange [lsort -real -index 0 $candidates] $keep end] {
                odb::dbInst_destroy [lindex $candidate 1]
                incr removed
            }
        }
        incr pruned_nets [expr {$removed > $before}]
    }
    puts "repair: $removed stacked diodes removed from $pruned_nets nets"
}

# Take the clock tree's non-default rule off its nets, or put it back. The antenna repair's
# global routes run without it: where the router had dropped the rule from a congested H-tree
# net (GRT-0273), rerouting that net after the diodes stopped it with a heap underflow
# (GRT-0183, runs, records 30 and 32). Every detailed route runs with the rule, so the tree's
# wires keep their width and spacing.
proc clock_rules {state} {
    global rule_nets
    if {$state eq "off"} {
        set rule_nets {}
        foreach net [[ord::get_db_block] getNets] {
            set rule [$net getNonDefaultRule]
            if {$rule ne "NULL"} {
                lappend rule_nets $net $rule
                $net setNonDefaultRule NULL
            }
        }
        puts "non-default rule off [expr {[llength $rule_nets] / 2}] clock nets"
    } else {
        foreach {net rule} $rule_nets {
            $net setNonDefaultRule $rule
        }
        set rule_nets {}
    }
}
