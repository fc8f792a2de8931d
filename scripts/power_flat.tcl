# Lohja-DEMOD power at flat activity

set views build/flow/views
read_db $::env(POWER_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $views/${master}_TT_1p8V_25C.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Time the wires on the guides of the global route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -global_routing
puts "power: $::env(POWER_DB) timed on its global route"

# Toggle every input in one cycle of ten.
set_power_activity -input -activity 0.1
report_power > $::env(POWER_REPORT)
set channel [open $::env(POWER_REPORT)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s} $line]} {
        puts "power: $line"
    }
}
close $channel
