# Lohja-DEMOD hand-off views of one corner

set corner $::env(HANDOFF_CORNER)
set rc $::env(HANDOFF_RC)
set out build/handoff

# Extract in a session of its own, since extraction drops the router's patches.
if {$::env(HANDOFF_STEP) eq "extract"} {
    read_db build/flow/final.odb
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $out/lohja_demod_$corner.spef
    exit
}

# Each corner's timing model is written with that corner alone loaded, so that no other
# corner's delays reach it.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty build/flow/views/${master}_TT_1p8V_25C.lib
}
read_db build/flow/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $out/lohja_demod_$corner.spef
write_timing_model -library_name lohja_demod_$corner $out/lohja_demod_$corner.lib
puts "handoff: wrote $out/lohja_demod_$corner.lib"
