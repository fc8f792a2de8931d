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
close $channel
