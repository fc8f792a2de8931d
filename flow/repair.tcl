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
