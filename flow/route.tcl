# Lohja-DEMOD routing

source flow/load.tcl
source flow/repair.tcl
load_stage $::env(INPUT_DB)
set ::clock_tree_built 1
read_mode func
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports build/flow/reports

proc figure {text} {
    puts "route: $text"
}

proc report_slack {label} {
    foreach corner {ss ff} {
        figure [format "%s %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
}

# Read the total overflow from the router's final congestion table. Its report file is no
# measure: it is missing where the route ends clean, and after the repair it listed a tile whose
# overflow the layer assignment had already removed.
proc total_overflow {text} {
    if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
        error "route: no final congestion table in the global router's output"
    }
    return $overflow
}

switch $::env(ROUTE_STEP) {
    global {
        foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layer $adjustment
        }

        # Overflow that the router can't remove makes every extra iteration rip up and reroute
        # around it. With the SRAM pin rows overflowing, 50 iterations made the reset tree and the
        # equalizer run 4 to 5 ns late on detours, so the first route stops after
        # GRT_CONGESTION_ITERATIONS.
        pin_access
        file delete $reports/congestion_route.rpt $reports/congestion_repair.rpt
        utl::teeStringBegin
        global_route -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
            -congestion_report_file $reports/congestion_route.rpt -verbose
        figure "global route: total overflow [total_overflow [utl::teeStringEnd]]"
        estimate_parasitics -global_routing
        report_slack "global route"

        # Repair slew, capacitance, setup and hold on the global route's parasitics, so that the
        # detailed route starts from a clean netlist and the ECO rounds have little left to do.
        global_route -start_incremental -allow_congestion
        repair_design_unheld func -slew_margin 20 -cap_margin 20 -verbose
        upsize_slow_drivers
        repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -verbose
        repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
        detailed_placement
        global_route -end_incremental -allow_congestion \
            -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)

        # Route every net again from the repaired placement, and stop where any overflow stays
        # rather than pass it on to the detailed router, which is not held to tile capacities and
        # takes it on as detours. The incremental route above only warns of overflow (GRT-0115).
        # After the repair's buffers it left overflow in the channel west of the equalizer's low
        # store even at 50 iterations, and so did a new route at 15, while one at 50 ended clean.
        utl::teeStringBegin
        global_route -allow_congestion -congestion_iterations $::env(GRT_REPAIR_ITERATIONS) \
            -congestion_report_file $reports/congestion_repair.rpt -verbose
        set overflow [total_overflow [utl::teeStringEnd]]
        estimate_parasitics -global_routing
        report_slack "repaired"
        figure "repaired global route: total overflow $overflow"
        if {$overflow > 0} {
            error "route: overflow of $overflow after the repair, see $reports/congestion_repair.rpt"
        }
        figure "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

        # Protect the long nets with diodes while only guides exist, so that the detailed route
        # places them once. The margin covers the difference between guide and routed lengths.
        clock_rules off
        repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
        clock_rules on
        prune_diodes
        check_placement
        report_design_area
    }
    detail {
        detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 \
            -verbose 1

        check_antennas -report_file $reports/antennas_detail.rpt
        if {![design_is_routed]} {
            error "route: the design has unrouted nets"
        }
    }
    fill {
        filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
        global_connect
        check_placement -verbose
    }
    default {
        error "route: unknown step $::env(ROUTE_STEP)"
    }
}

write_db $::env(OUTPUT_DB)
