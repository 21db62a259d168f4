source flow/load.tcl

set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
read_verilog $stage_dir/1_synth.v
link_design $::env(TOP)
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
    return [expr {$value / double([$::tech getDbUnitsPerMicron])}]
}
proc dbu {value} {
    return [expr {round($value * [$::tech getDbUnitsPerMicron])}]
}

# the mapper's buffers go, repair_design sizes the nets again after placement.
# The raster output path is built from kit cells whose delays are matched
# between the data bits and the forwarded clock, so its cells and the nets
# that they drive are kept from every later removal, resizing and buffering.
set replica_cells 0
set line_cells 0
set matched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_core.u_output_link.u_delay_line.*" $name] ||
        [string match "u_core.u_output_link.g_ddr*" $name] ||
        $name eq "u_core.u_output_link.u_clock_mux"} {
        lappend matched $inst
    }
    switch [[$inst getMaster] getName] {
        sg13g2_dlygate4sd1_1 {incr replica_cells}
        sg13g2_buf_1 {
            if {[string match "u_core.u_output_link.u_delay_line.*" $name]} {
                incr line_cells
            }
        }
    }
}
if {$replica_cells != 240 || $line_cells != 17 * 63} {
    error "expected 240 replica cells and [expr {17 * 63}] line buffers, found $replica_cells and $line_cells"
}
# the line's tap and fine selects stay free, so that the code nets can be
# buffered to them
foreach inst $matched {
    if {![string match "*u_delay_line*" [$inst getName]] || [[$inst getMaster] getName] ni {sg13g2_mux4_1 sg13g2_mux2_1}} {
        $inst setDoNotTouch 1
    }
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# The calibration's slope and offset are read from its tie cells by name, so
# they keep their names and nets through the tie fanout repair.
set calibration_ties 0
foreach inst [$block getInsts] {
    if {[string match "u_core.u_output_link.u_calibration_setting.*" [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        incr calibration_ties
    }
}
if {$calibration_ties != 22} {
    error "expected 22 calibration tie cells, found $calibration_ties"
}
remove_buffers

set report [open $reports/floorplan.txt w]
proc note {text} {
    puts $::report $text
    puts $text
}

# pad table
set handle [open $::env(PAD_TABLE)]
set header [gets $handle]
if {$header ne "edge,position,instance,signal,cell"} {
    error "pad table header is '$header'"
}
set pads {}
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 5} {
        error "pad table line '$line' does not have five fields"
    }
    lappend pads $fields
}
close $handle

# die width from the interface edge
set seal_ring 70.0
set bond_pad 70.0
set io_offset [expr {$seal_ring + $bond_pad}]
set pad_depth 180.0
set ring_inner [expr {$io_offset + $pad_depth}]
set south_length 0.0
foreach pad $pads {
    lassign $pad edge position instance signal cell
    if {$edge eq "south"} {
        set width [um [[[ord::get_db] findMaster $cell] getWidth]]
        set south_length [expr {max($south_length, $position + $width)}]
    }
}
set die_width [expr {2 * $ring_inner + $south_length}]

# core width, inside the ring and its strap area
set site ""
foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getName] eq "CoreSite"} {
            set site $candidate
        }
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_margin $::env(CORE_MARGIN)
set core_x0 [expr {ceil(($ring_inner + $core_margin) / $site_width) * $site_width}]
set core_x1 [expr {floor(($die_width - $ring_inner - $core_margin) / $site_width) * $site_width}]
set core_width [expr {$core_x1 - $core_x0}]

# core height from the measured cell area
set handle [open $reports/synth_area.txt]
set measured [dict create]
while {[gets $handle line] >= 0} {
    dict set measured {*}$line
}
close $handle
set cell_area [dict get $measured stdcell_area_without_buffers_um2]
set macro_area 0.0
set sensor_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "temp_supply_sensor"} {
        set sensor_area [expr {$sensor_area + $area}]
    } else {
        set macro_area [expr {$macro_area + $area}]
    }
}
set growth $::env(PLACE_GROWTH)
set utilization $::env(CORE_UTILIZATION)
set needed [expr {$cell_area * $growth + $macro_area + $sensor_area}]
set derived_height [expr {$needed / ($utilization * $core_width)}]
if {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne ""} {
    set core_height $::env(CORE_HEIGHT)
    set height_source "frozen"
} else {
    set core_height $derived_height
    set height_source "derived"
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_y0 [expr {ceil(($ring_inner + $core_margin) / $row_height) * $row_height}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_height [expr {ceil($core_y1 + $core_margin + $ring_inner)}]

note "core outline"
note [format "  standard cells (synthesis, no buffers)  %10.0f um2" $cell_area]
note [format "  growth allowance for scan, tree, repair %10.2f" $growth]
note [format "  SRAM macros                             %10.0f um2" $macro_area]
note [format "  sensor                                  %10.0f um2" $sensor_area]
note [format "  core width (interface edge)             %10.2f um" $core_width]
note [format "  height at %.0f%% utilization              %10.2f um" [expr {100 * $utilization}] $derived_height]
note [format "  core height (%s, whole rows)       %10.2f um" $height_source $core_height]
note [format "  die                                     %7.0f x %.0f um" $die_width $die_height]
note [format "  core                                    %7.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_height [expr {$core_y1 - $core_y0}]

# pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $io_offset
set side_length [expr {$die_height - 2 * $ring_inner}]
foreach pad $pads {
    lassign $pad edge position instance signal cell
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "pad table names $instance, which the netlist does not have"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        error "$instance is a [[$inst getMaster] getName], the pad table says $cell"
    }
    set row_length [expr {$edge in {south north} ? $south_length : $side_length}]
    if {$position + 80.0 > $row_length} {
        error "$instance at $position does not fit the $edge edge of $row_length um"
    }
    place_pad -row IO_[string toupper $edge] -location [expr {$ring_inner + $position}] $instance
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isPlaced]} {
        error "pad [$inst getName] is missing from the pad table"
    }
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# supplies are named before the ring is joined, so that the abutted rails and
# the bond pads of the supply pads land on VDD, VSS, IOVDD and IOVSS
source flow/supplies.tcl
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] u_pad_*
remove_io_rows

# macros
# halos are hard placement blockages, 10 um on the pin edge and 5 um on the
# others. The channels between facing pin edges are sized for that.
set pin_halo 10.0
set edge_halo 5.0
proc place_memory {pattern master x y orientation} {
    global block core_x0 core_y0 core_x1 core_y1 site_width row_height pin_halo edge_halo
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$master $pattern matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    set width [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    if {$y eq "top"} {
        set y [expr {floor(($core_y1 - $core_y0 - $height) / $row_height) * $row_height}]
    } else {
        set y [expr {round($y / $row_height) * $row_height}]
    }
    set x [expr {round($x / $site_width) * $site_width}]
    set x0 [expr {$core_x0 + $x}]
    set y0 [expr {$core_y0 + $y}]
    place_inst -name [$inst getName] -location [list $x0 $y0] -orientation $orientation -status FIRM
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $height}]
    set below [expr {$orientation eq "R0" ? $pin_halo : $edge_halo}]
    set above [expr {$orientation eq "MX" ? $pin_halo : $edge_halo}]
    create_blockage -region [list [expr {max($core_x0, $x0 - $edge_halo)}] [expr {max($core_y0, $y0 - $below)}] \
        [expr {min($core_x1, $x1 + $edge_halo)}] [expr {min($core_y1, $y1 + $above)}]]
    note [format "  %-48s %-3s %8.2f %8.2f" [$inst getName] $orientation [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}]]
}

note "macros (core coordinates)"
set node RM_IHPSG13_1P_512x64_c2_bm_bist
set node_width [um [[[ord::get_db] findMaster $node] getWidth]]
set node_height [um [[[ord::get_db] findMaster $node] getHeight]]
set node_channel 100.0
set node_x 400.0
set node_east [expr {$node_x + $node_width + 40.0}]
set node_lower [expr {$core_height - 2 * $node_height - $node_channel}]
place_memory *u_node_memory?u_bank0_lo?u_macro $node $node_x top R0
place_memory *u_node_memory?u_bank0_hi?u_macro $node $node_east top R0
place_memory *u_node_memory?u_bank1_lo?u_macro $node $node_x $node_lower MX

# The second lower macro sits at the east edge, so that the node channel opens
# to the south between the two lower macros. Side by side, they made the node
# loop's wires to the logic below run round the row's east end (flow-08).
set node_east_edge [expr {floor(($core_x1 - $core_x0 - $node_width) / $site_width) * $site_width}]
place_memory *u_node_memory?u_bank1_hi?u_macro $node $node_east_edge $node_lower MX

place_memory *u_string_memory?u_macro RM_IHPSG13_1P_512x32_c2_bm_bist 2069.0 top R0

set param RM_IHPSG13_2P_512x32_c2_bm_bist
set param_height [um [[[ord::get_db] findMaster $param] getHeight]]
place_memory *u_param_memory?u_bank0?u_macro $param 0.0 420.0 MX
place_memory *u_param_memory?u_bank1?u_macro $param 0.0 [expr {940.0 - $param_height}] R0

place_memory *u_deferred_memory?u_macro RM_IHPSG13_1P_256x48_c2_bm_bist 360.0 60.0 MX

set fifo RM_IHPSG13_2P_256x32_c2_bm_bist
set fifo_width [um [[[ord::get_db] findMaster $fifo] getWidth]]
set fifo_height [um [[[ord::get_db] findMaster $fifo] getHeight]]
set fifo_x 1124.0
set fifo_east [expr {$fifo_x + $fifo_width + 40.0}]
set fifo_upper [expr {414.0 - $fifo_height}]
place_memory *u_output_fifo?u_word0?u_macro $fifo $fifo_x 60.0 MX
place_memory *u_output_fifo?u_word1?u_macro $fifo $fifo_east 60.0 MX
place_memory *u_output_fifo?u_word2?u_macro $fifo $fifo_x $fifo_upper R0
place_memory *u_output_fifo?u_word3?u_macro $fifo $fifo_east $fifo_upper R0

# sensor and its keep-out
set keep_out 40.0
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
    error "the netlist has no u_sensor"
}
set sensor_height [um [[$sensor getMaster] getHeight]]
set sensor_width [um [[$sensor getMaster] getWidth]]
# The sensor's result pins leave its south edge on Metal2 corridors. A pin
# on the border of two 7.2 um routing cells is assigned to the cell beside
# its corridor, and the global router then needs a Metal3 step inside the
# keep-out, where there is none. The sensor moves east by whole sites until
# every south pin lies well inside a routing cell.
set gcell 7.2
set south_pins {}
foreach mterm [[$sensor getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape yMin] == 0} {
                lappend south_pins [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
            }
        }
    }
}
set base_x [expr {$core_x0 + ceil($keep_out / $site_width) * $site_width}]
set best_margin -1
for {set shift 0} {$shift < round($gcell / $site_width)} {incr shift} {
    set candidate [expr {$base_x + $shift * $site_width}]
    set margin $gcell
    foreach offset $south_pins {
        set phase [expr {fmod($candidate + $offset, $gcell)}]
        set margin [expr {min($margin, $phase, $gcell - $phase)}]
    }
    if {$margin > $best_margin + 1e-6} {
        set best_margin $margin
        set sensor_x $candidate
    }
}
note [format "sensor south pins at least %.2f um from a routing cell border" $best_margin]
set sensor_y [expr {$core_y0 + floor(($core_height - $keep_out - $sensor_height) / $row_height) * $row_height}]
place_inst -name u_sensor -location [list $sensor_x $sensor_y] -orientation R0 -status FIRM
set keep_x0 $core_x0
set keep_y0 [expr {$sensor_y - $keep_out}]
set keep_x1 [expr {$sensor_x + $sensor_width + $keep_out}]
set keep_y1 $core_y1
note [format "sensor at %.2f %.2f, keep-out %.2f %.2f %.2f %.2f (core coordinates)" \
    [expr {$sensor_x - $core_x0}] [expr {$sensor_y - $core_y0}] \
    [expr {$keep_x0 - $core_x0}] [expr {$keep_y0 - $core_y0}] [expr {$keep_x1 - $core_x0}] [expr {$keep_y1 - $core_y0}]]
create_blockage -region [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]

# signal routing is blocked over the keep-out on Metal1 to Metal5, except for a
# corridor on its own layer from each sensor pin straight to the keep-out edge.
set sensor_box [$sensor getBBox]
set corridors {}
foreach iterm [$sensor getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set pin [$iterm getBBox]
    set x0 [um [$pin xMin]]
    set y0 [um [$pin yMin]]
    set x1 [um [$pin xMax]]
    set y1 [um [$pin yMax]]
    set side [expr {2 * $site_width}]
    if {$y0 <= [um [$sensor_box yMin]] + 0.01} {
        lappend corridors [list $layer [expr {$x0 - $side}] $keep_y0 [expr {$x1 + $side}] $y1]
    } elseif {$x1 >= [um [$sensor_box xMax]] - 0.01} {
        lappend corridors [list $layer $x0 [expr {$y0 - $side}] $keep_x1 [expr {$y1 + $side}]]
    } else {
        error "sensor pin [$mterm getName] is on neither its south nor its east edge"
    }
}
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    set xs [list $keep_x0 $keep_x1]
    set ys [list $keep_y0 $keep_y1]
    set open {}
    foreach corridor $corridors {
        if {[lindex $corridor 0] eq $layer_name} {
            lappend open [lrange $corridor 1 end]
            lappend xs [lindex $corridor 1] [lindex $corridor 3]
            lappend ys [lindex $corridor 2] [lindex $corridor 4]
        }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y0 [lindex $ys $j]
        set y1 [lindex $ys $j+1]
        set start ""
        for {set i 0} {$i < [llength $xs] - 1} {incr i} {
            set x0 [lindex $xs $i]
            set x1 [lindex $xs $i+1]
            set inside 0
            foreach box $open {
                lassign $box a b c d
                if {$x0 >= $a && $x1 <= $c && $y0 >= $b && $y1 <= $d} {
                    set inside 1
                }
            }
            if {!$inside && $start eq ""} {
                set start $x0
            }
            if {$inside && $start ne ""} {
                odb::dbObstruction_create $block $layer [dbu $start] [dbu $y0] [dbu $x0] [dbu $y1]
                set start ""
            }
        }
        if {$start ne ""} {
            odb::dbObstruction_create $block $layer [dbu $start] [dbu $y0] [dbu [lindex $xs end]] [dbu $y1]
        }
    }
}

# the core grid is kept off the sensor by obstructions on its two layers, on
# TopMetal1 up to the pad ring so that no stripe extension meets the analog
# straps, and on TopMetal2 only inside the core so that the ring stays whole
odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
    [dbu $keep_x0] [dbu $keep_y0] [dbu $keep_x1] [dbu [expr {$die_height - $ring_inner}]]
odb::dbObstruction_create $block [$tech findLayer TopMetal2] \
    [dbu $keep_x0] [dbu $keep_y0] [dbu $keep_x1] [dbu $keep_y1]

# rows and tracks
cut_rows
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# utilization estimate
set core_area [expr {$core_width * $core_height}]
note [format "core area %.0f um2, macros and sensor %.1f%%, cells at synthesis %.1f%%, with growth %.1f%%" $core_area \
    [expr {100 * ($macro_area + $sensor_area) / $core_area}] \
    [expr {100 * $cell_area / $core_area}] \
    [expr {100 * $needed / $core_area}]]
close $report

write_db $stage_dir/2_floorplan.odb
