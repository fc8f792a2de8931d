# Lohja-DEMOD floorplan

source flow/load.tcl
load_stage ""
read_verilog $::env(NETLIST)
link_design lohja_demod

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report [open build/flow/reports/floorplan.rpt w]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc note {channel text} {
    puts "floorplan: $text"
    puts $channel $text
}

# measure the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps take a fixed share of the free rows: one tap cell for every two tap distances of row.
foreach library [[ord::get_db] getLibs] {
    if {[set found [$library findSite unithd]] ne "NULL"} {
        set site $found
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_share [expr {[um [$tap_master getWidth]] / (2.0 * $::env(TAP_DISTANCE))}]

# size the core
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set keepout_share [expr {$::env(KEEPOUT_FRACTION) ** 2}]
set free_share [expr {$aspect - $keepout_share}]
set logic_area [expr {$cell_area + $macro_area * (1.0 - $tap_share)}]
set core_height [expr {sqrt($logic_area / ($free_share * ($utilization - $tap_share)))}]
set core_height [snap $core_height $row_height]
set core_width [snap [expr {$aspect * $core_height}] $site_width]
note $report [format "netlist sizing: core %.2f x %.2f um at %.0f%% and %.2f:1" \
    $core_width $core_height $::env(CORE_UTILIZATION) $aspect]

# Build the outline fixed at RTL freeze, whatever the netlist's area.
set core_width [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]

# The keep-out ends on a row in y and on a site in x, so its sides differ by up to half a row.
set keepout_height [snap [expr {$::env(KEEPOUT_FRACTION) * $core_height}] $row_height]
set keepout_width [snap [expr {$::env(KEEPOUT_FRACTION) * $core_height}] $site_width]
note $report [format "cell area %.0f um2, macro area %.0f um2, tap share %.4f" $cell_area $macro_area $tap_share]
note $report [format "core %.2f x %.2f um (%d sites by %d rows), keep-out %.2f x %.2f um" \
    $core_width $core_height $::env(CORE_SITES) $::env(CORE_ROWS) $keepout_width $keepout_height]

# outline and rows
set margin_x [expr {12 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
initialize_floorplan -site unithd -die_area "0 0 $die_x1 $die_y1" \
    -core_area "$core_x0 $core_y0 $core_x1 $core_y1"
source $platform/make_tracks.tcl

# keep-out
set keepout_x1 [expr {$core_x0 + $keepout_width}]
set keepout_y1 [expr {$core_y0 + $keepout_height}]
create_blockage -region "$core_x0 $core_y0 $keepout_x1 $keepout_y1"
# The met1 rail on the keep-out's top edge belongs to the first row above it, so the met1
# obstruction stops one rail width short of that edge to let the rail reach its taps.
set rail_clearance 0.48
foreach layer {met1 met2 met3 met4} {
    set top [expr {$layer eq "met1" ? $keepout_y1 - $rail_clearance : $keepout_y1}]
    odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 [dbu $keepout_x1] [dbu $top]
}

# Remove the rows under the keep-out and start them again at its east edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $keepout_y1 || [um [$box xMin]] >= $keepout_x1} continue
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set sites [expr {int(round(($core_x1 - $keepout_x1) / $site_width))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [dbu $keepout_x1] $y $orient HORIZONTAL \
        $sites [dbu $site_width]
}
note $report [format "keep-out %.2f %.2f %.2f %.2f, blockages on met1 to met4 from the die corner" \
    $core_x0 $core_y0 $keepout_x1 $keepout_y1]

# find the macros by unit and master
proc macros_of {unit master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "$unit/*" [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set long sky130_sram_2kbyte_1rw1r_32x512_8
set short sky130_sram_1kbyte_1rw1r_32x256_8
set lane_buffers [macros_of u_deskew $long]
set delay_lines [macros_of u_fft $short]
set weight_stores [concat [macros_of u_equalizer $long] [macros_of u_equalizer $short]]
set decoder_stores [concat [macros_of u_deinterleaver $long] [macros_of u_viterbi $short]]
set columns [list $lane_buffers $delay_lines $weight_stores $decoder_stores]
set counts [lmap column $columns {llength $column}]
if {$counts ne {3 2 2 3}} {
    error "floorplan: expected 3, 2, 2 and 3 macros in the four columns, found $counts"
}

# Share the width left by the columns between the lanes' strip on the west edge, three
# channels and the decoder's strip on the east edge.
set column_widths {}
foreach column $columns {
    lappend column_widths [tcl::mathfunc::max {*}[lmap inst $column {um [[$inst getMaster] getWidth]}]]
}
set spare [expr {$core_width - [tcl::mathop::+ {*}$column_widths]}]
set west_strip [expr {0.30 * $spare}]
set channel [expr {0.15 * $spare}]
if {$channel < $::env(MACRO_SPACING)} {
    error "floorplan: channels of [format %.1f $channel] um between columns, below $::env(MACRO_SPACING) um"
}

# Stack each column evenly, lane buffers above the keep-out. From the bottom up the macros
# alternate R0 and MX, so that each stacked pair turns its read edges (dout1) to their
# shared channel. Each top edge lies on the global router's 6.9 um tile grid. With the edge
# 0.8 um above it, the row of tiles that held the top 0.8 um of a macro and its pins got no
# vertical capacity and kept 130 tiles of overflow (record 26).
set x $west_strip
foreach column $columns width $column_widths {
    set bottom [expr {$column eq $lane_buffers ? $keepout_y1 : $core_y0}]
    set heights [lmap inst $column {um [[$inst getMaster] getHeight]}]
    set gap [expr {($core_y1 - $bottom - [tcl::mathop::+ {*}$heights]) / ([llength $column] + 1)}]
    set top $core_y1
    set count [llength $column]
    foreach inst $column height $heights index [lsearch -all $column *] {
        set top [expr {$top - $gap}]
        set snapped_top [expr {floor($top / 6.9) * 6.9}]
        set macro_width [um [[$inst getMaster] getWidth]]
        set macro_x [snap [expr {$core_x0 + $x + ($width - $macro_width) / 2.0}] $site_width]
        set macro_y [expr {$snapped_top - $height}]
        set orient [expr {($count - 1 - $index) % 2 ? "MX" : "R0"}]
        place_inst -name [$inst getName] -location "$macro_x $macro_y" -orientation $orient -status FIRM
        note $report [format "macro %s %s at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
            $macro_x $macro_y $orient]
        set top [expr {$top - $height}]
    }
    set x [expr {$x + $width + $channel}]
}

# pins
set met2_pitch 0.46
set met3_pitch 0.68
proc pin_column {names x y_top pitch} {
    foreach name $names {
        place_pin -pin_name $name -layer met3 -location "$x $y_top" -pin_size {1.0 0.3} -force_to_die_boundary
        set y_top [expr {$y_top - $pitch}]
    }
}
proc pin_row {names x_left y pitch} {
    foreach name $names {
        place_pin -pin_name $name -layer met2 -location "$x_left $y" -pin_size {0.28 1.0} -force_to_die_boundary
        set x_left [expr {$x_left + $pitch}]
    }
}
proc bus {name width} {
    return [lmap bit [lsearch -all [lrepeat $width x] x] {string cat $name "\[" $bit "\]"}]
}

# lanes, west edge, beside each lane buffer
set lane_pitch [expr {4 * $met3_pitch}]
foreach lane {0 1 2} inst $lane_buffers {
    set names [concat rx_clk$lane rx_rst_n$lane [bus rx_data$lane 21]]
    set box [$inst getBBox]
    set middle [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set top [expr {[snap [expr {$middle + [llength $names] * $lane_pitch / 2.0}] $met3_pitch] + 0.34}]
    pin_column $names 0 $top $lane_pitch
    set lane_middle($lane) $middle
    note $report [format "pins lane %d, west edge, %.2f to %.2f" $lane \
        [expr {$top - ([llength $names] - 1) * $lane_pitch}] $top]
}

# core and test, south edge, east of the keep-out
set south_pitch [expr {8 * $met2_pitch}]
set names [concat core_clk core_rst_n test_clk test_mode scan_en [bus scan_in 12] [bus scan_out 12]]
set left [expr {[snap [expr {$keepout_x1 + 20.0}] $met2_pitch] + 0.23}]
pin_row $names $left 0 $south_pitch
note $report [format "pins core and test, south edge, from %.2f" $left]

# byte link, east edge, at mid height
set names [concat [bus byte_data 8] byte_valid byte_ready]
set top [expr {[snap [expr {($core_y0 + $core_y1) / 2.0 + 5 * $lane_pitch}] $met3_pitch] + 0.34}]
pin_column $names $die_x1 $top $lane_pitch
note $report [format "pins byte link, east edge, from %.2f down" $top]

# register ring, north edge, above the middle
set names [concat ring_clk ring_rst_n ring_in_frame [bus ring_in_data 16] ring_out_frame [bus ring_out_data 16]]
set left [expr {[snap [expr {($core_x0 + $core_x1) / 2.0 - 18 * $south_pitch}] $met2_pitch] + 0.23}]
pin_row $names $left $die_y1 $south_pitch
note $report [format "pins register ring, north edge, from %.2f" $left]

# Fence each lane's rx_clkN logic, with the first synchronizer stage of its write pointer,
# in a strip beside its pins. The region is inclusive, so front-end cells may share it.
foreach lane {0 1 2} {
    set members {}
    foreach pattern [list g_lane?$lane?.u_capture/* g_lane?$lane?.u_rx_reset_sync/* \
                         g_lane?$lane?.u_rx_clock_mux/* g_lane?$lane?.u_rx_gate/* \
                         g_lane?$lane?.u_frontend/*stage1*] {
        foreach cell [get_cells -quiet $pattern] {
            lappend members [sta::sta_to_db_inst $cell]
        }
    }
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set fence_width $::env(FENCE_WIDTH)
    set fence_height [snap [expr {max(100.0, $area / ($fence_width * $::env(FENCE_DENSITY)))}] $row_height]
    set y0 [expr {max($keepout_y1, $lane_middle($lane) - $fence_height / 2.0)}]
    set region [odb::dbRegion_create $block rx_lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $core_x0] [dbu $y0] [dbu [expr {$core_x0 + $fence_width}]] \
        [dbu [expr {$y0 + $fence_height}]]
    set group [odb::dbGroup_create $region rx_lane$lane]
    foreach inst $members {
        $group addInst $inst
    }
    note $report [format "fence rx_lane%d: %d cells, %.0f um2, %.2f %.2f %.2f %.2f" $lane \
        [llength $members] $area $core_x0 $y0 [expr {$core_x0 + $fence_width}] [expr {$y0 + $fence_height}]]
}

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(ROW_MIN_WIDTH)

# utilization as counted for the floorplan target
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free [expr {$core_width * $core_height - $keepout_width * $keepout_height}]
note $report [format "utilization %.2f%% (cells, taps and macros %.0f um2 over %.0f um2)" \
    [expr {100.0 * $used / $free}] $used $free]
close $report

write_db $::env(OUTPUT_DB)
