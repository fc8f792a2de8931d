# Lohja-DEMOD power at flat activity

set views build/flow/views
read_db $::env(POWER_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $views/${master}_TT_1p8V_25C.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Extract the routed wires at nominal RC, with the via resistances of the ECO rounds' extraction.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules.nom.calibre
write_spef $::env(POWER_SPEF)
read_spef $::env(POWER_SPEF)
puts "power: $::env(POWER_DB) extracted at nominal RC"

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
