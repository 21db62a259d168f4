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
# half registers, the DDR mux, 15 delay cells and five tap select muxes of a
# data bit, the forwarded clock's three muxes, and the test-mode mux) are
# placed in the pad's own 80 um, in the four rows from its driver up, in the
# same order for every pad, and fixed there. The placer had spread the upper
# bits' lines up to 320 um west of their pads, so their wires to the pads set
# the spread between bits that the raster window pays for (chip
# specification, Raster window budget).
set column_masters {sg13g2_mux2_1 sg13g2_mux4_1 sg13g2_dlygate4sd3_1}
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

set fixed 0
foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne "sg13g2_IOPadOut30mA"} {
        continue
    }
    set driver [$block findInst "[$pad getName]_driver"]
    set cells [column_cells $driver]
    # by role: the test-mode mux drives the pad driver, the DDR mux has the
    # clock on its select, then the tap select muxes and the delay cells in
    # line order
    set test_mux [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    set muxes {}
    set delays {}
    set ddr ""
    foreach inst $cells {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$inst eq $test_mux} {
            continue
        } elseif {$master eq "sg13g2_dlygate4sd3_1"} {
            regexp {g_cell\\?\[([0-9]+)\\?\]} $name -> position
            lappend delays [list $position $inst]
        } elseif {$master eq "sg13g2_mux2_1"} {
            set ddr $inst
        } else {
            lappend muxes [list $name $inst]
        }
        $inst setDoNotTouch [expr {$master ne "sg13g2_mux4_1"}]
    }
    set delays [lmap item [lsort -integer -index 0 $delays] {lindex $item 1}]
    set muxes [lmap item [lsort -index 0 $muxes] {lindex $item 1}]
    if {[llength $muxes] == 5} {
        # the last select, fed by the four group selects, in the middle
        set muxes [lmap index {0 1 4 2 3} {lindex $muxes $index}]
    }
    set is_clock [expr {[$pad getName] eq "u_pad_raster_clk"}]
    if {[llength $cells] != ($is_clock ? 4 : 22) || $ddr eq "" || [llength $delays] != ($is_clock ? 0 : 15)} {
        error "column of [$pad getName]: [llength $cells] cells, [llength $delays] delay cells, DDR mux '$ddr'"
    }
    set center [expr {([[$pad getBBox] xMin] + [[$pad getBBox] xMax]) / 2}]
    # row 0: the test-mode mux left of the driver, one mux width away, since
    # the repairs may size it up (its scan input net stays theirs to buffer);
    # row 1: the muxes; row 2: the DDR mux and the delay cells
    place_in_row 0 [expr {[[$driver getBBox] xMin] - 2 * [[$test_mux getMaster] getWidth]}] [list $test_mux]
    if {$is_clock} {
        set row1 [concat $muxes [list $ddr]]
        place_in_row 1 [expr {$center - [row_width $row1] / 2}] $row1
    } else {
        place_in_row 1 [expr {$center - [row_width $muxes] / 2}] $muxes
        set row2 [concat [list $ddr] $delays]
        place_in_row 2 [expr {$center - [row_width $row2] / 2}] $row2
        # row 3: the two half registers, whose nets into the DDR mux are
        # kept from buffering with the mux
        set halves {}
        foreach pin {A0 A1} {
            set half [[[[$ddr findITerm $pin] getNet] getFirstOutput] getInst]
            if {![string match sg13g2_sdf* [[$half getMaster] getName]]} {
                error "[$ddr getName] $pin comes from [$half getName], not a half register"
            }
            lappend halves $half
        }
        place_in_row 3 [expr {$center - [row_width $halves] / 2}] $halves
        incr fixed 2
    }
    incr fixed [llength $cells]
}
if {$fixed != 17 * 24 + 4} {
    error "raster columns: $fixed cells placed, expected [expr {17 * 24 + 4}]"
}
puts "raster columns: $fixed cells fixed above 18 pad drivers"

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
