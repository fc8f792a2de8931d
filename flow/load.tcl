# Lohja-DEMOD libraries and corners

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views build/flow/views
set macro_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Sign-off corners. The SRAMs have a typical view only, which serves both corners under the
# SDC's 10% derate.
define_corners ss ff
read_liberty -corner ss $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {ss ff} {
    foreach master $macro_masters {
        read_liberty -corner $corner $views/${master}_TT_1p8V_25C.lib
    }
}

# Probe cells carry metal on every layer, and lpflow cells belong to other power domains.
proc keep_platform_cells {} {
    set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
}

# Read the database of the previous stage, or LEF when a stage starts from the netlist.
proc load_stage {database} {
    global platform views macro_masters
    if {$database ne ""} {
        read_db $database
        return
    }
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach master $macro_masters {
        read_lef $views/$master.lef
    }
}

# Read a mode's SDC with the platform's wire estimates.
proc read_mode {mode} {
    read_sdc constraints/$mode.sdc
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    keep_platform_cells
}
