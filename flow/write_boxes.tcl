# Lohja-DEMOD placement boxes for the layout picture

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set channel [open $::env(BOXES) w]

# outline, keep-out and fences
set die [$block getDieArea]
puts $channel "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $channel "keepout keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $channel "fence [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# every instance by its unit, the first level of its name
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
        continue
    } else {
        set kind cell
    }
    set unit [regsub {\\\[\d+\\\]} [lindex [split [$inst getName] /] 0] ""]
    puts $channel "$kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
# routed clock wires, the trunk and H-tree apart from the rest
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "CLOCK" || $wire eq "NULL"} {
        continue
    }
    set kind [expr {[$net getNonDefaultRule] eq "NULL" ? "clock_leaf" : "clock_trunk"}]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode == 4 || $opcode == 5} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && $last ne $point} {
                puts $channel "$kind [$net getName] [join $last] [join $point]"
            }
            set last $point
        } elseif {$opcode <= 3} {
            set last ""
        }
    }
}

# clock gates of release 1.3, the tree's copies with them
# Match a copy by its name, which the tree makes from its gate's name and a cluster suffix
# (u_cell_c0012_1). The enable net is no guide, since repair buffers it and a constant enable gets
# a tie per copy.
set patterns [dict create \
    port_gate {[/.]u_(?:write|read)(?:_input)?_gate/u_cell(_c\d+_\d+)?$} \
    bank_gate {[/.]u_(?:entry|reversal|held|snapshot|staging|bank|metric|decision)_gate/u_cell(_c\d+_\d+)?$}]
set counts [dict create port_gate 0 bank_gate 0]
set copies [dict create port_gate 0 bank_gate 0]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    dict for {kind pattern} $patterns {
        if {[regexp $pattern [$inst getName] -> suffix]} {
            dict incr counts $kind
            if {$suffix ne ""} {
                dict incr copies $kind
            }
            set box [$inst getBBox]
            puts $channel "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            break
        }
    }
}
close $channel

# report the gates found
puts "write_boxes: [dict get $counts port_gate] SRAM port gates, [dict get $copies port_gate] of them tree copies"
puts "write_boxes: [dict get $counts bank_gate] register bank gates, [dict get $copies bank_gate] of them tree copies"
if {[dict get $counts port_gate] == 0} {
    error "write_boxes: no SRAM port gate matches, so the gate names have changed"
}
