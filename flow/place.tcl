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
    # from buffering with the mux
    set registers {}
    foreach pin {A0 A1} {
        set register [[[[$ddr findITerm $pin] getNet] getFirstOutput] getInst]
        if {![string match sg13g2_sdf* [[$register getMaster] getName]]} {
            error "[$ddr getName] $pin comes from [$register getName], not a half register"
        }
        lappend registers $register
    }
    place_centred 6 $center $registers
    incr fixed [expr {[llength $cells] + 2}]
}
if {$fixed != 17 * 79 + 6} {
    error "raster columns: $fixed cells placed, expected [expr {17 * 79 + 6}]"
}
puts "raster columns: $fixed cells fixed above 18 pad drivers"

# replica
# The 96 replica cells lie in one row of the strip centred among the columns,
# above them, with each sample register beside its tap in the two rows below
# and the two above, four registers for each register width, and the launch
# register at the line's start. They are fixed there, since the global
# placer otherwise moves them away from the columns.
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
set samples [lmap item [lsort -integer -index 0 $samples] {lindex $item 1}]
if {[llength $replica] != 96 || [llength $samples] != 96 || ![info exists launch]} {
    error "replica: [llength $replica] cells and [llength $samples] sample registers, expected 96 of each and the launch register"
}
set strip_left [[[$block findInst u_pad_raster_valid] getBBox] xMin]
set strip_right [[[$block findInst u_pad_raster_data_15] getBBox] xMax]
set replica_level 9
set replica_x [expr {($strip_left + $strip_right) / 2 - [row_width $replica] / 2}]
set sample_width [tcl::mathfunc::max {*}[lmap inst $samples {[$inst getMaster] getWidth}]]
place_in_row $replica_level [expr {$replica_x - [[$launch getMaster] getWidth] - 4 * $site_width}] [list $launch]
place_in_row $replica_level $replica_x $replica
for {set position 0} {$position < 96} {incr position} {
    set level [lindex {7 8 10 11} [expr {$position % 4}]]
    place_in_row $level [expr {$replica_x + ($position / 4) * $sample_width}] [list [lindex $samples $position]]
}
puts "replica: 96 cells at level $replica_level from x [expr {$replica_x / double([[ord::get_db_tech] getDbUnitsPerMicron])}] um"

# global placement
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set placement_options [list -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(PLACE_ROUTABILITY)} {
    lappend placement_options -routability_driven
}
global_placement {*}$placement_options
source flow/scan_stitch.tcl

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

# electrical repair
estimate_parasitics -placement
free_constant_nets
repair_design
hold_constant_nets
source flow/supplies.tcl

# detailed placement
detailed_placement
check_placement -verbose -report_file_name $reports/place_check.rpt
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
