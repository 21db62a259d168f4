# procedures that the ECO's route and repair stages share

proc read_list {path} {
    set handle [open $path]
    set items [split [string trim [read $handle]] \n]
    close $handle
    return $items
}

# a stage's database with the constraints, layer values, routing layers and
# propagated clocks of the routed chip
proc open_routed {odb} {
    read_db $odb
    read_constraints $::env(SDC_FUNC)
    source flow/layer_rc.tcl
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    return [ord::get_db_block]
}

proc write_list {path items} {
    set handle [open $path w]
    puts $handle [join [lsort $items] \n]
    close $handle
}

# Every net but the ones given keeps the buffers and sizes that the base
# signed off, so it is held from the repairs. Cells whose names match
# ECO_MATCHED_CELLS (a regular expression, such as the matched delay cells
# and muxes of an output path) keep their data nets as drawn, while their
# select nets take buffer trees. The nets held here come back as a
# dictionary.
proc hold_untouched {block touched} {
    set held [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched [$net getName]]} {
            continue
        }
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            dict set held $net 1
        }
    }
    set matched $::env(ECO_MATCHED_CELLS)
    foreach inst [$block getInsts] {
        if {$matched eq "" || ![regexp $matched [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getName] in {S S0 S1} || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                dict set held $net 1
            }
        }
    }
    return $held
}

proc release_held {held} {
    dict for {net value} $held {
        $net setDoNotTouch 0
    }
}

# The DDR muxes' select arcs stay out of the repairs, and the repairs start
# at the buffer of the next size, as in the flow's own repair stages.
proc begin_repairs {} {
    set ddr_muxes [get_cells {u_core.u_output_link.g_ddr*u_ddr_mux}]
    set_disable_timing -from S -to X $ddr_muxes
    set_dont_use [get_lib_cells sg13g2_buf_1]
    return $ddr_muxes
}

# after the repairs: the DDR muxes' arcs back, the start's cells at their
# own size, the new cells legalized and the held nets free again
proc settle_repairs {block start_cells free held ddr_muxes tag} {
    unset_disable_timing -from S -to X $ddr_muxes
    set restored [restore_masters $block $start_cells $free]
    puts "$tag: $restored cells of the base back at their own size"
    detailed_placement
    release_held $held
}

# slew, capacitance and fanout repair of the nets that are not held, with
# the constant nets free meanwhile, and so the case values of the pins in
# ECO_CASE_PINS (patterns of get_pins) that the flow's own list lacks
proc repair_patched_design {margin} {
    free_constant_nets
    if {$::env(ECO_CASE_PINS) ne ""} {
        foreach pin [get_pins $::env(ECO_CASE_PINS)] {
            set value [sta::pin_sim_logic_value $pin]
            if {$value in {0 1}} {
                lappend ::held_constants [list $pin $value]
                unset_case_analysis $pin
            }
        }
    }
    repair_design -slew_margin $margin -cap_margin $margin
    hold_constant_nets
}

# every cell that was there at the start and was placed is locked for the
# legalizer and the antenna repair, apart from the free ones; the start's
# masters, states and places come back as a dictionary
proc lock_start_cells {block free} {
    set start_cells [dict create]
    foreach inst [$block getInsts] {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
            [$inst getLocation] [$inst getOrient]]
        if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    return $start_cells
}

# Cells that were there at the start keep their size. A driver that the
# repairs sized up grew over its locked neighbours (eco6), and the wires
# around the ones that shifted to fit left the router 257 violations after 14
# passes (eco7), so each goes back to its master and the buffers that the
# repairs added carry its new loads.
proc restore_masters {block start_cells free} {
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && ![dict exists $free $name]} {
            set master [lindex [dict get $start_cells $name] 0]
            if {$master ne [[$inst getMaster] getName]} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                incr restored
            }
        }
    }
    return $restored
}

# cells that are new since the start, or have another master, place or
# orientation
proc changed_cells {block start_cells} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            lappend changed $inst
            continue
        }
        lassign [dict get $start_cells $name] master status location orient
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            lappend changed $inst
        }
    }
    return $changed
}

proc signal_nets_of {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}

# Each net to route again loses its wires and is made anew under its own
# name, since the incremental router routed no net that the patch stage had
# made and that was only unhooked and hooked again (eco9: 224 opens).
proc remake_nets {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set kept [$net isDoNotTouch]
        set fresh [odb::dbNet_create $block "${name}_eco_remade"]
        $fresh setSigType [$net getSigType]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $fresh
            $inst setDoNotTouch $inst_kept
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $fresh
        }
        odb::dbNet_destroy $net
        $fresh rename $name
        $fresh setDoNotTouch $kept
        incr count
    }
    return $count
}

# incremental global route to its end, fill, detailed route, then antenna
# repair and another detailed route while antennas remain (three rounds at
# most); locked cells are placed again at the end
proc finish_route {block reports tag} {
    source flow/supplies.tcl
    global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt
    write_db $::env(STAGE_DIR)/${tag}_grt.odb
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose -report_file_name $reports/${tag}_check.rpt
    source flow/supplies.tcl
    detailed_route -output_drc $reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas_released
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        source flow/supplies.tcl
        detailed_route -output_drc $reports/${tag}_antenna_drc.rpt -droute_end_iter 64 -verbose 1
    }
    check_antennas -report_file $reports/${tag}_antenna.txt
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    source flow/supplies.tcl
}
