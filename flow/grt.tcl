source flow/load.tcl
source flow/reports.tcl

set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
read_stage $stage_dir/5_cts.odb
source flow/layer_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# SRAM outputs may drive 64 fF. The repair below left nets of up to 78.7 fF
# on them in the sign-off extraction (signoff-03), and on the routed wires
# (flow-11), so each output whose loads lie more than 150 um away drives a
# buffer placed at its pin, before the nets are routed. The short net to the
# buffer is kept from later repairs: the setup repair took one such buffer
# out again, and the SRAM then drove 58 fF across the node channel
# (A_DOUT[55] of the upper node SRAM of bank 1, flow-15a).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

# the output's loads move to a new net that a buffer at the output's pin
# drives, when the farthest of them lies more than 150 um away; returns 1
# for a buffer placed
proc pin_center {iterm} {
    set pin [$iterm getBBox]
    return [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}

# distance from a pin to a cell as the route runs. A cell behind the pin's
# own macro, across it from the pin's edge, is reached round the nearer end
# of that edge. The upper output FIFO macro of word 2 saw 0.629 ns of slew
# against 0.595 ns on A_DIN[26] at sign-off (flow-22), and in flow-23's
# first placement that pin's driver was a hold delay cell behind the macro,
# 146 um away in a straight line and 340 um round the macro's east end.
proc route_distance {iterm inst} {
    global units
    lassign [pin_center $iterm] pin_x pin_y
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set macro [$iterm getInst]
    if {![$macro isBlock]} {
        return $distance
    }
    set box [$macro getBBox]
    set pin [$iterm getBBox]
    set south [expr {[$pin yMin] - [$box yMin] < $units}]
    set north [expr {[$box yMax] - [$pin yMax] < $units}]
    set west [expr {[$pin xMin] - [$box xMin] < $units}]
    set east [expr {[$box xMax] - [$pin xMax] < $units}]
    if {($south && $y > [$box yMin] || $north && $y < [$box yMax]) && $x > [$box xMin] && $x < [$box xMax]} {
        set around [expr {min(abs($pin_x - [$box xMin]) + abs($x - [$box xMin]),
                              abs([$box xMax] - $pin_x) + abs([$box xMax] - $x))}]
        set distance [expr {$around + abs($y - $pin_y)}]
    } elseif {($west && $x > [$box xMin] || $east && $x < [$box xMax]) && $y > [$box yMin] && $y < [$box yMax]} {
        set around [expr {min(abs($pin_y - [$box yMin]) + abs($y - [$box yMin]),
                              abs([$box yMax] - $pin_y) + abs([$box yMax] - $y))}]
        set distance [expr {$around + abs($x - $pin_x)}]
    }
    return $distance
}

# the buffer goes between the two nets at the given point, and the net on
# the pin's side is kept from later repairs
proc place_buffer {buffer input output kept x y} {
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $kept setDoNotTouch 1
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc buffer_far_loads {iterm prefix index} {
    global block units buffer_master
    set net [$iterm getNet]
    lassign [pin_center $iterm] pin_x pin_y
    set farthest 0
    foreach load [$net getITerms] {
        set farthest [expr {max($farthest, [route_distance $iterm [$load getInst]])}]
    }
    if {$farthest <= 150 * $units || [llength [$net getBTerms]]} {
        return 0
    }
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}_buffer_$index]
    set load_net [odb::dbNet_create $block ${prefix}_net_$index]
    foreach load [$net getITerms] {
        if {$load ne $iterm} {
            $load disconnect
            $load connect $load_net
        }
    }
    place_buffer $buffer $net $load_net $net $pin_x $pin_y
    return 1
}

set sram_buffers 0
foreach inst [$block getInsts] {
    if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr sram_buffers [buffer_far_loads $iterm sram_output [expr {$sram_buffers + 1}]]
        }
    }
}
puts "SRAM outputs buffered at their pins: $sram_buffers"

# Gates that the kit has in one size only (o21ai, a22oi, a221oi, nand3,
# nand3b, nand4, mux4, xor2, xnor2) can't be upsized, and the repair's
# rebuffering failed on one of them (RSZ-0075): an o21ai_1 after an SRAM
# output drove 104 fF across the node channel in 1.24 ns, the worst setup
# path at the slow corner (signoff-04, -0.236 ns). Such a gate with loads
# more than 150 um away drives them through a buffer beside it.
set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} [$master getName] -> base]} {
            dict lappend sizes $base [$master getName]
        }
    }
}
set gate_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} [$master getName] -> base] ||
        [llength [dict get $sizes $base]] != 1 ||
        [regexp {^sg13g2_(dly|dl|s?lgcp|sdf|sighold)} $base] ||
        [$inst getPlacementStatus] eq "FIRM" || [$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            [[$iterm getNet] getSigType] eq "SIGNAL"} {
            incr gate_buffers [buffer_far_loads $iterm one_size_output [expr {$gate_buffers + 1}]]
        }
    }
}
puts "one-size gates buffered at their outputs: $gate_buffers"

# An SRAM input allows 0.595 ns of slew at the slow corner, and the repairs
# below judge a net by its estimated wire, not by the route that it gets. A
# buf_4 from this stage's repair drove A_DIN[0] of the upper node SRAM of
# bank 0 and a buffer 325 um away over a route of about 1,700 um around the
# node SRAMs (412 fF in the flow's extraction, 0.981 ns at sign-off), and a
# buf_1 from placement drove an output FIFO word's A_DIN[22] 713 um away
# (0.642 ns, flow-14a). Each input on a net that reaches more than 150 um
# from the pin gets a buffer of its own beside the pin, and that short net
# is kept from later repairs, so no route of the long net reaches the pin.
set input_master [[ord::get_db] findMaster sg13g2_buf_2]
proc buffer_far_input {iterm index} {
    global block units input_master
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] ||
        [llength [$net getBTerms]]} {
        return 0
    }
    lassign [pin_center $iterm] pin_x pin_y
    set farthest 0
    foreach other [$net getITerms] {
        if {$other eq $iterm} {
            continue
        }
        set inst [$other getInst]
        if {[$other isOutputSignal] && [string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
            return 0
        }
        set farthest [expr {max($farthest, [route_distance $iterm $inst])}]
    }
    if {$farthest <= 150 * $units} {
        return 0
    }
    set buffer [odb::dbInst_create $block $input_master sram_input_buffer_$index]
    set pin_net [odb::dbNet_create $block sram_input_net_$index]
    $iterm disconnect
    $iterm connect $pin_net
    place_buffer $buffer $net $pin_net $pin_net $pin_x $pin_y
    return 1
}

set input_buffers 0
foreach inst [$block getInsts] {
    if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
            ![string match "*CLK*" [[$iterm getMTerm] getName]]} {
            incr input_buffers [buffer_far_input $iterm [expr {$input_buffers + 1}]]
        }
    }
}
puts "SRAM inputs buffered at their pins: $input_buffers"

# The repair below stops (RSZ-3006) when it would buffer a net in front of
# all its loads and one of them is do-not-touch, as the DDR muxes are on the
# half registers' nets. Where such a net's other loads reach more than
# 400 um, they move behind a buffer beside the driver, and the net to the
# held load is kept from the repairs.
set held_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set held 0
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getInst] isDoNotTouch]} {
            set held 1
        } else {
            lappend others $iterm
        }
    }
    if {$driver eq "" || !$held || ![llength $others]} {
        continue
    }
    lassign [pin_center $driver] pin_x pin_y
    set farthest 0
    foreach iterm $others {
        lassign [[$iterm getInst] getLocation] x y
        set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$farthest <= 400 * $units} {
        continue
    }
    incr held_buffers
    set buffer [odb::dbInst_create $block $buffer_master held_net_buffer_$held_buffers]
    set load_net [odb::dbNet_create $block held_net_loads_$held_buffers]
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $load_net
    }
    place_buffer $buffer $net $load_net $net $pin_x $pin_y
}
puts "nets with a held load buffered for their far loads: $held_buffers"
detailed_placement

# Metal2 carries the pin access under the rows and is kept open
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $reports/grt_congestion.rpt

# antennas
# With a margin of 10%, 16 nets still broke the rule after detailed routing
# (flow-08).
repair_antennas_released
check_antennas -report_file $reports/grt_antenna.txt

# timing repair on global route parasitics
# Long nets get buffers every 400 um. A gate with one size in the kit drove
# 450 um from an SRAM output to the update hazard (1.4 ns at the slow corner,
# flow-09), and the setup repair's rebuffering failed on it (RSZ-0075).
# the double-data-rate muxes' select arcs are cut through repair, which can
# crash where a clock is the data
set ddr_muxes [get_cells {u_core.u_output_link.g_ddr*u_ddr_mux}]
set_disable_timing -from S -to X $ddr_muxes
# With the select arcs cut, the half registers' hold to the raster pads reads
# -4.5 ns here, and the hold repair then stops on their held nets (RSZ-3009).
# The raster path is matched by hand and judged at sign-off, so its hold is
# left out of this stage's repair.
set_false_path -hold -to [get_ports {raster_data[*] raster_valid}]
estimate_parasitics -global_routing


free_constant_nets
repair_design -max_wire_length 400
hold_constant_nets
repair_timing -setup -skip_pin_swap -repair_tns 100
# a hold margin of 0.05 ns left two paths 17 ps short at the fast corner
# after routing (signoff-02)
repair_timing -hold -hold_margin 0.08 -repair_tns 100
detailed_placement
unset_disable_timing -from S -to X $ddr_muxes
check_placement -verbose -report_file_name $reports/grt_check.rpt
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/grt_congestion_final.rpt
source flow/supplies.tcl
write_db $stage_dir/5_1_grt.odb

# reports
estimate_parasitics -global_routing
timing_reports grt
save_image -resolution 5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} $reports/grt_congestion.png
