# Lohja-DEMOD Gray pointer measurement

set database $::env(GRAY_DB)
set corner $::env(GRAY_CORNER)
set output $::env(GRAY_OUT)

# libraries of one corner
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty build/flow/views/${master}_TT_1p8V_25C.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(GRAY_SPEF)

proc latest {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# For every bit: the source flop, the delay from its clock pin to the first stage, and the
# arrival at the first stage counted from the capturing clock's edge at that stage.
set lines [open $output w]
puts $lines "corner\t$corner"
foreach lane {0 1 2} {
    foreach {bus pattern} [list write$lane g_lane?$lane?.u_frontend/*stage1*/D read$lane g_lane?$lane?.u_capture/*stage1*/D] {
        foreach pin [get_pins $pattern] {
            set path [[lindex [find_timing_paths -to $pin -path_delay max] 0] path]
            set source ""
            foreach step [$path pins] {
                if {[get_property $step direction] eq "input" && [get_property $step lib_pin_name] eq "CLK"} {
                    set source $step
                    break
                }
            }
            if {$source eq ""} {
                puts $lines "error\t$bus\t[get_full_name $pin]\tno source flop on the path"
                continue
            }
            set capture [get_pins [regsub {/D$} [get_full_name $pin] /CLK]]
            # Count from the rising edge at the source flop, since the clock pin's latest arrival
            # is its falling edge half a period later.
            set arrival [latest $pin]
            set delay [expr {$arrival - [get_property $source arrival_max_rise]}]
            set skewed [expr {$arrival - [get_property $capture arrival_max_rise]}]
            puts $lines "bit\t$bus\t[get_full_name $source]\t[get_full_name $pin]\t$delay\t$skewed"
        }
    }
}
close $lines
