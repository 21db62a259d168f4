source flow/load.tcl

set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
read_stage $stage_dir/3_pdn.odb
source flow/layer_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# the pad-to-port nets are the board's, no buffer goes on them
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] eq "SIGNAL"} {
        lappend port_nets [$net getName]
    }
}
set_dont_touch [get_nets $port_nets]

# raster pad drivers
# Each raster pad, the forwarded clock's too, gets its own buffer in the core
# row below it, so all 18 pads see the same input slew and the delay line
# alone sets the data's offset from the clock.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set bottom_row ""
foreach row [$block getRows] {
    if {$bottom_row eq "" || [lindex [$row getOrigin] 1] < [lindex [$bottom_row getOrigin] 1]} {
        set bottom_row $row
    }
}
lassign [$bottom_row getOrigin] row_x row_y
set site_width [[$bottom_row getSite] getWidth]
set pad_drivers 0
foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne "sg13g2_IOPadOut30mA"} {
        continue
    }
    set pad_input [$pad findITerm c2p]
    set source_net [$pad_input getNet]
    set driver [odb::dbInst_create $block $buffer_master "[$pad getName]_driver"]
    set driven_net [odb::dbNet_create $block "[$pad getName]_c2p"]
    $pad_input disconnect
    $pad_input connect $driven_net
    [$driver findITerm A] connect $source_net
    [$driver findITerm X] connect $driven_net
    set center [expr {([[$pad getBBox] xMin] + [[$pad getBBox] xMax]) / 2}]
    set x [expr {$row_x + (($center - $row_x) / $site_width) * $site_width}]
    $driver setOrient [$bottom_row getOrient]
    $driver setLocation $x $row_y
    $driver setPlacementStatus FIRM
    $driver setDoNotTouch 1
    incr pad_drivers
}
if {$pad_drivers != 18} {
    error "expected 18 raster pads, found $pad_drivers"
}

# raster output columns
# The cells from each raster pad's half registers to its driver (the two
# half registers, the DDR mux, 62 line buffers, eleven tap select muxes, the
# fine buffer and its mux of a data bit, the forwarded clock's five muxes,
# and the test-mode mux) are placed in the pad's own 80 um, in the seven
# rows from its driver up, in the same order for every pad, and fixed there.
# The placer had spread the upper bits' lines up to 320 um west of their
# pads, so their wires to the pads set the spread between bits that the
# raster window pays for (chip specification, Raster window budget).
set column_masters {sg13g2_mux2_1 sg13g2_mux4_1 sg13g2_buf_1}
proc column_cells {driver} {
    global column_masters
    set cells {}
    set queue [list [[$driver findITerm A] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $column_masters || [lsearch -exact $cells $inst] >= 0} {
                continue
            }
            lappend cells $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A A0 A1 A2 A3}} {
                    set source [$input getNet]
                    if {$source ne "NULL"} {
                        lappend queue $source
                    }
                }
            }
        }
    }
    return $cells
}

# cells in a row from x, left to right, on the site grid, fixed; level 0 is
# the bottom row
proc place_in_row {level x cells} {
    global block row_x row_y site_width
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    set width [row_width $cells]
    set y [expr {$row_y + $level * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set found ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
            set found $row
        }
    }
    if {$found eq ""} {
        error "no row at $y holds [llength $cells] cells from $x"
    }
    foreach inst $cells {
        $inst setOrient [$found getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}
proc row_width {cells} {
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    return $width
}

# a row centred on the column
proc place_centred {level center cells} {
    place_in_row $level [expr {$center - [row_width $cells] / 2}] $cells
}

# instances of a column by the index in their name, e.g. g_cell[5]
proc by_index {cells key} {
    set items {}
    foreach inst $cells {
        if {[regexp [string cat $key {\\?\[([0-9]+)\\?\]}] [$inst getName] -> index]} {
            lappend items [list $index $inst]
        }
    }
    return [lmap item [lsort -integer -index 0 $items] {lindex $item 1}]
}

set fixed 0
set ddr_muxes {}
foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne "sg13g2_IOPadOut30mA"} {
        continue
    }
    set driver [$block findInst "[$pad getName]_driver"]
    set cells [column_cells $driver]
    set test_mux [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    set is_clock [expr {[$pad getName] eq "u_pad_raster_clk"}]
    set center [expr {([[$pad getBBox] xMin] + [[$pad getBBox] xMax]) / 2}]
    # the line's cells, the DDR mux and the clock's DDR mux are kept, the
    # selects and the test-mode mux stay free for the code and scan nets
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {$inst ne $test_mux} {
            $inst setDoNotTouch [expr {$master ni {sg13g2_mux2_1 sg13g2_mux4_1} || ![string match "*u_delay_line*" [$inst getName]]}]
        }
    }

    # row 0: the test-mode mux left of the driver, one mux width away, since
    # the repairs may size it up (its scan input net stays theirs to buffer)
    place_in_row 0 [expr {[[$driver getBBox] xMin] - 2 * [[$test_mux getMaster] getWidth]}] [list $test_mux]
    if {$is_clock} {
        # row 1: the clock's four select muxes in path order and its DDR mux
        set row1 {}
        foreach name {u_clock_fine_select u_clock_select u_clock_half u_clock_group} {
            lappend row1 [$block findInst "u_core.u_output_link.u_delay_line.$name"]
        }
        lappend row1 [$block findInst "u_core.u_output_link.u_clock_mux"]
        foreach inst $row1 {
            if {$inst eq "NULL" || $inst ni $cells} {
                error "column of [$pad getName]: the clock's select muxes are not all on its path"
            }
        }
        if {[llength $cells] != 6} {
            error "column of [$pad getName]: [llength $cells] cells, not the clock's six"
        }
        place_centred 1 $center $row1
        incr fixed 6
        continue
    }

    # by role, from the names under the line's bit
    set prefix ""
    foreach inst $cells {
        if {[regexp {^(.*u_delay_line\.g_bit\\?\[[0-9]+\\?\])\.} [$inst getName] -> prefix]} {
            break
        }
    }
    set delays [by_index $cells g_cell]
    set groups [by_index $cells g_group]
    set halves [by_index $cells g_half]
    set coarse [$block findInst "$prefix.u_select"]
    set fine_cell [$block findInst "$prefix.u_fine_cell"]
    set fine_select [$block findInst "$prefix.u_fine_select"]
    set ddr [lsearch -all -inline -glob [lmap inst $cells {$inst getName}] *g_ddr*]
    if {[llength $cells] != 77 || [llength $delays] != 62 || [llength $groups] != 8 || [llength $halves] != 2 ||
        $coarse eq "NULL" || $fine_cell eq "NULL" || $fine_select eq "NULL" || [llength $ddr] != 1} {
        error "column of [$pad getName]: [llength $cells] cells, [llength $delays] line buffers, [llength $groups] group and [llength $halves] half selects, DDR mux '$ddr'"
    }
    set ddr [$block findInst [lindex $ddr 0]]

    # row 1: the output selects; row 2: the groups of taps 0 to 15 below
    # their buffers in row 3, which start at the DDR mux; row 4: buffers 32
    # to 62 from right to left, so the line turns above its end, and row 5
    # their groups in the same order
    place_centred 1 $center [list $fine_select $fine_cell $coarse {*}$halves]
    place_centred 2 $center [lrange $groups 0 3]
    place_centred 3 $center [list $ddr {*}[lrange $delays 0 30]]
    place_centred 4 $center [lreverse [lrange $delays 31 end]]
    place_centred 5 $center [lreverse [lrange $groups 4 end]]

    # row 6: the two half registers, whose nets into the DDR mux are kept
    # from buffering with the mux (after scan stitching, below)
    set registers {}
    foreach pin {A0 A1} {
        set register [[[[$ddr findITerm $pin] getNet] getFirstOutput] getInst]
        if {![string match sg13g2_sdf* [[$register getMaster] getName]]} {
            error "[$ddr getName] $pin comes from [$register getName], not a half register"
        }
        lappend registers $register
    }
    place_centred 6 $center $registers
    lappend ddr_muxes $ddr
    incr fixed [expr {[llength $cells] + 2}]
}
if {$fixed != 17 * 79 + 6} {
    error "raster columns: $fixed cells placed, expected [expr {17 * 79 + 6}]"
}
puts "raster columns: $fixed cells fixed above 18 pad drivers"

# replica
# The 240 replica cells lie in one row of the strip centred among the columns,
# above them, and the 176 sample registers of taps 64 to 239 in the two rows
# below and the two above. From the first sampled tap on, the cells stand
# apart at a quarter of a register's pitch, so that every group of four taps
# has its four registers beside it and every sampled tap the same load; with
# the cells abutted the registers fell up to 56 um behind their taps, and the
# cell delay grew along the line. The launch register sits at the line's
# start. They are fixed there, since the global placer otherwise moves them
# away from the columns.
set replica_cells 240
set sample_first 64
set replica {}
set samples {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_core\.u_output_link\.u_delay_line\.g_replica\[([0-9]+)\]\.} $name -> position]} {
        lappend replica [list $position $inst]
    } elseif {[regexp {^u_core\.u_output_link\.replica_sample\[([0-9]+)\]} $name -> position]} {
        lappend samples [list $position $inst]
    } elseif {[string match {u_core.u_output_link.replica_launch*} $name]} {
        set launch $inst
    }
}
set replica [lmap item [lsort -integer -index 0 $replica] {lindex $item 1}]
set sample_taps [lmap item [lsort -integer -index 0 $samples] {lindex $item 0}]
set samples [lmap item [lsort -integer -index 0 $samples] {lindex $item 1}]
set expected_taps {}
for {set position $sample_first} {$position < $replica_cells} {incr position} {
    lappend expected_taps $position
}
if {[llength $replica] != $replica_cells || $sample_taps ne $expected_taps || ![info exists launch]} {
    error "replica: [llength $replica] cells and [llength $samples] sample registers, expected $replica_cells cells,\
        registers for taps $sample_first to [expr {$replica_cells - 1}] and the launch register"
}
set strip_left [[[$block findInst u_pad_raster_valid] getBBox] xMin]
set strip_right [[[$block findInst u_pad_raster_data_15] getBBox] xMax]
set replica_level 9
set sample_width [tcl::mathfunc::max {*}[lmap inst $samples {[$inst getMaster] getWidth}]]
set cell_width [tcl::mathfunc::max {*}[lmap inst $replica {[$inst getMaster] getWidth}]]
set group_pitch [expr {max(4 * $cell_width, ($sample_width + $site_width - 1) / $site_width * $site_width + $site_width)}]
set cell_pitch [expr {$group_pitch / 4}]
if {$cell_pitch % $site_width != 0} {
    error "replica: a cell pitch of $cell_pitch is off the site grid"
}
set prefix [lrange $replica 0 [expr {$sample_first - 1}]]
set line_width [expr {[row_width $prefix] + ($replica_cells - $sample_first) * $cell_pitch}]
set replica_x [expr {($strip_left + $strip_right) / 2 - $line_width / 2}]
set replica_x [expr {$row_x + (($replica_x - $row_x) / $site_width) * $site_width}]
set sample_x [expr {$replica_x + [row_width $prefix]}]
place_in_row $replica_level [expr {$replica_x - [[$launch getMaster] getWidth] - 4 * $site_width}] [list $launch]
place_in_row $replica_level $replica_x $prefix
for {set index 0} {$index < [llength $samples]} {incr index} {
    place_in_row $replica_level [expr {$sample_x + $index * $cell_pitch}] [list [lindex $replica [expr {$sample_first + $index}]]]
    set level [lindex {7 8 10 11} [expr {$index % 4}]]
    place_in_row $level [expr {$sample_x + ($index / 4) * $group_pitch}] [list [lindex $samples $index]]
}
if {$replica_x - [[$launch getMaster] getWidth] - 4 * $site_width < $strip_left ||
    $replica_x + $line_width > $strip_right} {
    error "replica and its sample registers leave the strip between the raster pads"
}
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "replica: $replica_cells cells at level $replica_level from x [expr {$replica_x / $microns}] um,\
    sampled taps every [expr {$cell_pitch / $microns}] um from x [expr {$sample_x / $microns}] um"

# node read registers
# The update hazard's read word registers take the read data of all four
# node SRAMs. Each is placed in the channel between the two node banks at the
# middle of the four output pins that feed it, found by query, and fixed
# there. The placer had put them in one cluster in the channel's middle, up
# to 1,077 um from the upper bank-1 macro's pins, and their setup margin swung
# with each placement (chip specification, Node loop). The walker's node word
# registers stay with the placer: their second cycle runs from them to the
# address pins of all four macros, and fixed at their pins it lost 0.15 ns.
set node_macros [dict create]
foreach side {lo hi} {
    foreach bank {0 1} {
        set macro [$block findInst "u_core.u_node_memory.u_bank${bank}_${side}.u_macro"]
        if {$macro eq "NULL"} {
            error "node read registers: no macro u_bank${bank}_${side}"
        }
        dict set node_macros $side$bank $macro
    }
}
set node_reads {
    {u_core.u_update_hazard.read_word   {lo0 lo1 hi0 hi1}}
}
set dbu [$block getDbUnitsPerMicron]
set read_registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\\?\[([0-9]+)\\?\]\$_DFF} [$inst getName] -> prefix bit]} {
        dict set read_registers [string trimright $prefix \\] $bit $inst
    }
}
set anchored {}
set pin_ys {}
foreach item $node_reads {
    lassign $item prefix sources
    for {set bit 0} {$bit < 64} {incr bit} {
        if {![dict exists $read_registers $prefix $bit]} {
            error "node read registers: no register $prefix\[$bit\]"
        }
        set inst [dict get $read_registers $prefix $bit]
        set xs {}
        foreach source $sources {
            set iterm [[dict get $node_macros $source] findITerm "A_DOUT\[$bit\]"]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "node read registers: no pin A_DOUT\[$bit\] on $source"
            }
            lappend xs $x
            lappend pin_ys $y
        }
        set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        lappend anchored [list [expr {$middle - [[$inst getMaster] getWidth] / 2}] $inst]
    }
}
# rows of the channel, between the lower bank's top pins and the upper bank's
# bottom pins, that span every register's point; the registers go to the ten
# rows about its middle, each to the row where it lands nearest its point,
# left to right with six sites between (room for the repairs to size one up)
set channel_low [tcl::mathfunc::min {*}$pin_ys]
set channel_high [tcl::mathfunc::max {*}$pin_ys]
set channel_middle [expr {($channel_low + $channel_high) / 2}]
set span_low [tcl::mathfunc::min {*}[lmap item $anchored {lindex $item 0}]]
set span_high [expr {[tcl::mathfunc::max {*}[lmap item $anchored {lindex $item 0}]] + 20 * $dbu}]
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $channel_low && [$box yMax] < $channel_high
        && [$box xMin] <= $span_low && [$box xMax] >= $span_high} {
        lappend channel_rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $channel_middle)}] $row]
    }
}
set channel_rows [lmap item [lrange [lsort -integer -index 0 $channel_rows] 0 9] {lindex $item 1}]
if {[llength $channel_rows] < 10} {
    error "node read registers: [llength $channel_rows] rows in the node channel"
}
set row_end [dict create]
foreach row $channel_rows {
    dict set row_end $row [[$row getBBox] xMin]
}
set moved 0.0
foreach item [lsort -integer -index 0 $anchored] {
    lassign $item target inst
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $channel_rows {
        set box [$row getBBox]
        set x [expr {max($target, [dict get $row_end $row])}]
        set x [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        if {$x + $width > [$box xMax]} {
            continue
        }
        set cost [expr {abs($x - $target) + abs(([$box yMin] + [$box yMax]) / 2 - $channel_middle)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $x]
        }
    }
    if {$best eq ""} {
        error "node read registers: no room for [$inst getName]"
    }
    lassign $best cost row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict set row_end $row [expr {$x + $width + 6 * $site_width}]
    set moved [expr {max($moved, abs($x - $target))}]
}
puts [format "node read registers: %d fixed in the node channel, at most %.1f um from their pins' middle" \
    [llength $anchored] [expr {$moved / double($dbu)}]]

# sensor output delays
# The sensor is clocked from the macros' early branch of core_clk and its
# fast view gives result and done no delay after the clock, so the readings'
# hold at the fast corner rests on the wire to their registers (-0.017 ns on
# result[5] in flow-22). Each output pin drives one delay cell, fixed in the
# free site nearest to where the pin's corridor leaves the keep-out. The
# cells and their pin nets are kept from the repairs: the timing-driven
# placement removes buffers, delay cells among them, and a delay cell left
# to the placer moved toward its loads, so the pin drove 194 fF (sensor-01).
set sensor [$block findInst u_sensor]
set sensor_box [$sensor getBBox]
set keep_out ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$sensor_box xMin] && [$box yMin] <= [$sensor_box yMin]
        && [$box xMax] >= [$sensor_box xMax] && [$box yMax] >= [$sensor_box yMax]} {
        set keep_out $box
    }
}
if {$keep_out eq ""} {
    error "sensor output delays: no placement blockage around u_sensor"
}

# sites taken before global placement: blockages, fixed cells and the delay
# cells placed here
set taken {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED} && [[$inst getMaster] isCore]} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc site_free {x0 y0 x1 y1} {
    foreach box $::taken {
        lassign $box a b c d
        if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
            return 0
        }
    }
    return 1
}

# the legal site nearest to a point, searched in the rows within 40 um of it
proc nearest_free_site {master point_x point_y} {
    global block dbu
    set width [$master getWidth]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($middle - $point_y) > 40 * $dbu} {
            continue
        }
        set step [[$row getSite] getWidth]
        set start [expr {[$box xMin] + round(($point_x - $width / 2 - [$box xMin]) / double($step)) * $step}]
        for {set offset 0} {$offset < 100 * $dbu} {incr offset $step} {
            foreach x [list [expr {$start - $offset}] [expr {$start + $offset}]] {
                if {$x < [$box xMin] || $x + $width > [$box xMax]} {
                    continue
                }
                set cost [expr {abs($x + $width / 2 - $point_x) + abs($middle - $point_y)}]
                if {$best ne "" && $cost >= [lindex $best 0]} {
                    continue
                }
                if {[site_free $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
                    set best [list $cost $row $x]
                }
            }
        }
    }
    return $best
}

set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set sensor_delays {}
foreach iterm [$sensor getITerms] {
    if {![$iterm isOutputSignal]} {
        continue
    }
    set pin_net [$iterm getNet]
    set name [regsub -all {[^A-Za-z0-9]+} [string trimright [[$iterm getMTerm] getName] "\]"] _]
    if {$pin_net eq "NULL"} {
        error "sensor output delays: u_sensor/[[$iterm getMTerm] getName] is unconnected"
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] <= [$sensor_box yMin]} {
        set point [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$keep_out yMin]]
    } elseif {[$pin xMax] >= [$sensor_box xMax]} {
        set point [list [$keep_out xMax] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    } else {
        error "sensor output delays: u_sensor/[[$iterm getMTerm] getName] is on neither its south nor its east edge"
    }
    set best [nearest_free_site $delay_master {*}$point]
    if {$best eq ""} {
        error "sensor output delays: no free site near u_sensor/[[$iterm getMTerm] getName]"
    }
    lassign $best cost row x
    set cell [odb::dbInst_create $block $delay_master sensor_hold_$name]
    set load_net [odb::dbNet_create $block sensor_hold_${name}_x]
    foreach load [$pin_net getITerms] {
        if {$load ne $iterm} {
            $load disconnect
            $load connect $load_net
        }
    }
    [$cell findITerm A] connect $pin_net
    [$cell findITerm X] connect $load_net
    $cell setOrient [$row getOrient]
    $cell setLocation $x [[$row getBBox] yMin]
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    $pin_net setDoNotTouch 1
    set box [$cell getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend sensor_delays [list [$cell getName] $x [[$row getBBox] yMin] [expr {$cost / double($dbu)}]]
}
if {[llength $sensor_delays] != 13} {
    error "sensor output delays: [llength $sensor_delays] sensor outputs, expected result\[11:0\] and done"
}
puts [format "sensor output delays: %d fixed, at most %.1f um from their corridors' ends" [llength $sensor_delays] \
    [tcl::mathfunc::max {*}[lmap item $sensor_delays {lindex $item 3}]]]

# global placement
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set placement_options [list -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(PLACE_ROUTABILITY)} {
    lappend placement_options -routability_driven
}
global_placement {*}$placement_options
source flow/scan_stitch.tcl

# half register nets
# Each raster column's two half registers drive its DDR mux, which is fixed
# and kept as it is. Their other loads (the next register of the scan chain,
# the link's own logic) move behind a buffer, and the net into the mux is
# left alone by the repairs: a global route repair that tried to buffer such
# a net stopped on the fixed mux (RSZ-3006).
set half_buffers 0
foreach ddr $ddr_muxes {
    foreach pin {A0 A1} {
        set held [[$ddr findITerm $pin] getNet]
        set half [[$held getFirstOutput] getInst]
        set others [lmap iterm [$held getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getInst] ne $ddr ? $iterm : [continue]}
        }]
        if {[llength $others] > 0} {
            incr half_buffers
            set name "raster_half_fanout_$half_buffers"
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
            set branch [odb::dbNet_create $block "${name}_net"]
            foreach iterm $others {
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $held
            [$buffer findITerm X] connect $branch
            $buffer setLocation {*}[$half getLocation]
            $buffer setPlacementStatus PLACED
        }
        $held setDoNotTouch 1
    }
}
if {[llength $ddr_muxes] != 17} {
    error "half register nets: [llength $ddr_muxes] DDR muxes, expected 17"
}
puts "half register nets: $half_buffers of 34 given a buffer for their other loads"

# reset trees
# Each reset net (the core, output, host and power-on resets, thousands of
# RESET_B pins in all) gets a tree of buffers by location, eight loads a
# buffer. Timing-driven global placement had buffered the core reset as
# chains, up to ten sg13g2_buf_1 in series to a register (release of
# core_rst_n at 9.1 ns at the slow corner), and recovery was met only since
# the clock reaches those registers late. Those buffers go first.
proc reset_fanout {net} {
    set resets 0
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            incr resets
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
                  && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend buffers $inst
            lassign [reset_fanout [[$inst findITerm X] getNet]] below below_buffers
            incr resets $below
            lappend buffers {*}$below_buffers
        }
    }
    return [list $resets $buffers]
}
set reset_roots {}
foreach net [$block getNets] {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
        || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [reset_fanout $net] resets buffers
    if {$resets > 64} {
        lappend reset_roots [list $driver $resets $buffers]
    }
}
if {[llength $reset_roots] < 4} {
    error "reset trees: [llength $reset_roots] reset nets found, expected the core, output, host and power-on resets"
}
set reset_buffers 0
set removed_buffers 0
foreach root $reset_roots {
    lassign $root driver resets buffers
    if {[llength $buffers] > 0} {
        remove_buffers {*}[lmap inst $buffers {$inst getName}]
        incr removed_buffers [llength $buffers]
    }
    set net [$driver getNet]
    lassign [reset_fanout $net] direct left
    if {$direct != $resets || [llength $left] > 0} {
        error "reset trees: [$net getName] has $direct of $resets reset pins after its buffers went"
    }
    incr reset_buffers [scan_buffer_tree $net sg13g2_buf_2 sg13g2_buf_8 reset_tree]
}
puts "reset trees: $reset_buffers buffers on [llength $reset_roots] reset nets, $removed_buffers placement buffers removed"

# synthesis leaves one tie cell for each constant, each load gets its own here
repair_tie_fanout -separation 2.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2.0 sg13g2_tiehi/L_HI

# SRAM tie-offs
# Up to eight neighbouring tied pins of one macro share one of their tie
# cells, moved to their centre, and the others go. A cell for every pin gave
# 2,628 cells (19,070 um2) on the BIST ports, the byte masks and the unused
# second ports, all of them in the pin channels (flow-10).
set block [ord::get_db_block]
set shared_ties 0
set removed_ties 0
foreach macro [$block getInsts] {
    if {![$macro isBlock]} {
        continue
    }
    set tied [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        foreach source [$net getITerms] {
            set master [[$source getInst] getMaster]
            if {[$source isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
                dict lappend tied [$master getName] [concat [list $iterm $source] [lrange [$iterm getAvgXY] 1 2]]
            }
        }
    }
    dict for {master pins} $tied {
        set pins [lsort -integer -index 2 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set group [lrange $pins $first [expr {$first + 7}]]
            set kept [lindex $group 0 1]
            foreach item [lrange $group 1 end] {
                lassign $item iterm source
                set net [$iterm getNet]
                $iterm disconnect
                $iterm connect [$kept getNet]
                odb::dbInst_destroy [$source getInst]
                odb::dbNet_destroy $net
                incr removed_ties
            }
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
            [$kept getInst] setLocation $x [lindex $group 0 3]
            incr shared_ties
        }
    }
}
puts "ties: $shared_ties tie cells shared by SRAM pins, $removed_ties removed"
source flow/spares.tcl

# electrical repair
estimate_parasitics -placement
free_constant_nets
repair_design
hold_constant_nets
source flow/supplies.tcl

# detailed placement
detailed_placement
check_placement -verbose -report_file_name $reports/place_check.rpt
foreach item $sensor_delays {
    lassign $item name x y
    set cell [$block findInst $name]
    if {$cell eq "NULL" || [$cell getLocation] ne [list $x $y]
        || [llength [[[$cell findITerm A] getNet] getITerms]] != 2} {
        error "sensor output delays: $name left its site or its pin net"
    }
}
write_db $stage_dir/4_place.odb

# timing at the slow corner
estimate_parasitics -placement
set handle [open $reports/place_timing.txt w]
puts $handle "worst setup slack by capture clock, slow corner, placement parasitics"
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set clock [$path target_clk]
    if {[$path is_path_delay]} {
        set name "max_delay"
    } elseif {$clock eq "NULL"} {
        set name "unclocked"
    } else {
        set name [get_name $clock]
    }
    set slack [expr {[$path slack] * 1e9}]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
    }
}
dict for {name slack} $worst {
    puts $handle [format "  %-12s %8.3f ns" $name $slack]
}
close $handle
tee -file $reports/place_tns.txt -quiet {report_tns -digits 3}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_constrained $reports/place_constrained.txt

# utilization as signoff counts it, cells and macros over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set handle [open $reports/place_area.txt w]
puts $handle [format "placed cells       %d" $cells]
puts $handle [format "cell area          %.0f um2" $cell_area]
puts $handle [format "macro area         %.0f um2 (SRAMs and sensor)" $macro_area]
puts $handle [format "core area          %.0f um2" $core_area]
puts $handle [format "utilization        %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $handle

# congestion estimate
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
tee -file $reports/place_congestion.txt \
    "global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt"

# picture, placement density over the floorplan without the grid
save_image -resolution 5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} $reports/place.png
