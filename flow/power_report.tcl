# Lohja-DEMOD power on the workload

set work $::env(POWER_WORK)
set views $::env(POWER_VIEWS)

# typical corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $views/${master}_TT_1p8V_25C.lib
}
read_db $::env(INPUT_DB)

# Read the functional constraints as before the tree, with ideal clocks. On a built tree the SDC
# times the byte and ring ports against a register's clock pin, and report_power stopped with
# ORD-2018 once that clock was deleted. Here the clocks only find the clock network.
set ::clock_tree_built 0
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$::env(SPEF) ne ""} {
    # Read the names of a flat layout's parasitics with the file's own divider, since the
    # sign-off command writes them with '|' where a name holds '/'.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    read_spef $::env(SPEF)
    sta::set_path_divider /
} else {
    set signal_layers [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)" : "met1-met4"}]
    set clock_layers [expr {[info exists ::env(MIN_CLK_ROUTING_LAYER)] ? "$::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)" : "met3-met4"}]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
}

# group the cells as the timer sees them
set group [dict create]
set clock_pins {}
foreach inst [all_registers -cells] {
    dict set group [get_full_name $inst] register
}
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} {
        lappend clock_pins $pin
        if {[get_property $pin direction] eq "output"} {
            dict set group [get_full_name [$pin instance]] clock
        }
    }
}

# Before the clock tree, each gate drives all of its sinks over one net, whose slew of many
# nanoseconds would cap the activity of its pins and swell the registers' internal power.
# Give every pin of the clock network the slew of a built tree instead.
if {!$::env(CLOCK_TREE)} {
    foreach pin $clock_pins {
        foreach vertex [$pin vertices] {
            sta::set_annotated_slew $vertex [sta::cmd_scene] min_max rise_fall [expr {$::env(CLOCK_SLEW) * 1e-9}]
        }
    }
}

# Delete the clocks once the groups are known. The timer runs a defined clock at its period on
# every pin of its network that the activity search does not reach, where a gated or stopped
# clock would count as running.
delete_clock [all_clocks]

# Give every instance the name that it has in the activity file, where '/' can't stand in a
# name, and keep the database's name for the tables.
set original [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first / $name] >= 0} {
        set renamed [string map {/ .} $name]
        if {![$inst rename $renamed]} {
            error "power_report: $name can't be renamed $renamed"
        }
        dict set original [string map {\\ {}} $renamed] [string map {\\ {}} $name]
    }
}

# activity of the workload
read_saif -scope lohja_demod_tb/dut $::env(SAIF)
report_activity_annotation -report_unannotated > $work/unannotated.txt
set unannotated [dict create]
set channel [open $work/unannotated.txt]
foreach line [split [read $channel] "\n"] {
    if {[string match " *" $line]} {
        dict set unannotated [string trim $line] 1
    }
}
close $channel

# power of each instance, and the activity of its pins
report_power > $work/power.rpt
set table [open $work/instances.tsv w]
puts $table "instance\tmaster\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins [open $work/pins.tsv w]
puts $pins "pin\tdensity\tduty\torigin"
set counted 0
set in_file 0
set origins [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set plain [expr {[dict exists $original $name] ? [dict get $original $name] : $name}]
    set cell [get_property $inst ref_name]
    set kind [expr {[dict exists $group $plain] ? [dict get $group $plain] : "combinational"}]
    if {[string match sky130_sram_* $cell]} {
        set kind macro
    }
    set power [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 3]
    puts $table [join [list $plain $cell $kind {*}$power] \t]
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr counted
        if {![dict exists $unannotated [get_full_name $pin]]} {
            incr in_file
        }
        lassign [get_property $pin activity] density duty origin
        dict incr origins $origin
        if {$kind eq "macro" || $kind eq "clock"} {
            puts $pins "$plain/[get_property $pin lib_pin_name]\t$density\t$duty\t$origin"
        }
    }
}
close $table
close $pins

# nets driven by input ports, whose switching no instance carries
set nets [open $work/port_nets.tsv w]
puts $nets "port\tcapacitance_f\tdensity\tswitching_w"
set volts 1.8
foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
        continue
    }
    lassign [get_property $port activity] density duty origin
    set capacitance [$net capacitance [sta::cmd_scene] max]
    puts $nets [join [list [get_full_name $port] $capacitance $density [expr {0.5 * $capacitance * $volts * $volts * $density}]] \t]
}
close $nets

# Count a pin as annotated where its power was computed with the workload's activity, which
# the timer's search may not carry to every pin that the file names.
set annotated [expr {[dict exists $origins saif] ? [dict get $origins saif] : 0}]
set summary [open $work/coverage.tsv w]
puts $summary "pins\tannotated\tin_file\t[join [lsort [dict keys $origins]] \t]"
puts $summary "$counted\t$annotated\t$in_file\t[join [lmap key [lsort [dict keys $origins]] {dict get $origins $key}] \t]"
close $summary
puts "power_report: $annotated of $counted pins annotated from the workload, $in_file named in the file"
