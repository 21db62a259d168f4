source flow/load.tcl
source flow/reports.tcl

set base $::env(ECO_BASE)
set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
read_db $stage_dir/eco1_patch.odb
read_constraints $::env(SDC_FUNC)
source flow/layer_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_list {path} {
    set handle [open $path]
    set items [split [string trim [read $handle]] \n]
    close $handle
    return $items
}
set touched [dict create]
foreach name [read_list $reports/eco_touched_nets.txt] {
    dict set touched $name 1
}
set added [dict create]
foreach name [concat [read_list $reports/eco_added_cells.txt] [read_list $reports/eco_moved_cells.txt]] {
    dict set added $name 1
}

# every net of an added or moved cell counts as touched
foreach name [dict keys $added] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] 1
        }
    }
}

global_route -start_incremental

# repairs on the patched nets alone
# Every other net keeps the buffers and sizes that release 1.1 signed off,
# so it is held from the repairs, and every cell that was not added is
# locked for the legalizer and the antenna repair, to the end of the stage.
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
# the delay lines, the replica and the test-mode muxes keep their data nets
# as drawn, while their select nets take buffer trees
foreach inst [$block getInsts] {
    if {![regexp {u_delay_line\.|^scan_select|^pad_match} [$inst getName]]} {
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
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# The patched nets are repaired with wide margins, because their routed
# wires come out longer than the placement's estimate (eco4: 6.0 ns on a
# nor4_1 whose estimate met 2.5 ns). Tighter limits set in the SDC crashed
# the repeater insertion (eco6).
estimate_parasitics -placement
set ddr_muxes [get_cells {u_core.u_output_link.g_ddr*u_ddr_mux}]
set_disable_timing -from S -to X $ddr_muxes
set_dont_use [get_lib_cells sg13g2_buf_1]
free_constant_nets
foreach pin [get_pins {u_core.u_output_link.fine_tap_active*/Q}] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
        lappend ::held_constants [list $pin $value]
        unset_case_analysis $pin
    }
}
repair_design -slew_margin 60 -cap_margin 60
hold_constant_nets
repair_timing -setup -setup_margin 0.15 -skip_gate_cloning -skip_buffer_removal -max_passes 10
# Registers whose clock leaf gained sinks or wires see a new clock arrival,
# so their data and scan inputs are free for the hold repair.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        foreach pin {D SCD} {
            set input [[$iterm getInst] findITerm $pin]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                continue
            }
            set data [$input getNet]
            if {[dict exists $held $data]} {
                $data setDoNotTouch 0
                dict unset held $data
            }
        }
    }
}

repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -max_passes 10
unset_disable_timing -from S -to X $ddr_muxes

# Cells of release 1.1 keep their size. A driver that the repairs sized up
# grew over its locked neighbours (eco6), and the wires around the ones that
# shifted to fit left the router 257 violations after 14 passes (eco7), so
# each goes back to its master and the buffers that the repairs added carry
# its new loads.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict exists $added $name] == 0} {
        set master [lindex [dict get $start_cells $name] 0]
        if {$master ne [[$inst getMaster] getName]} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr restored
        }
    }
}
puts "eco route: $restored cells of release 1.1 back at their own size"
detailed_placement
dict for {net value} $held {
    $net setDoNotTouch 0
}

# cells that the repairs added or resized, and every cell that moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict exists $added $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] 1
        }
    }
}
puts "eco route: [llength $changed] cells added or changed"

# the touched nets lose their wires and are routed again
# Each touched net is made anew under its own name, since the incremental
# router routed no net that the patch stage had made and that was only
# unhooked and hooked again (eco9: 224 opens).
set rerouted 0
dict for {name value} $touched {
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
    incr rerouted
}
puts "eco route: $rerouted nets routed again"
set handle [open $reports/eco_rerouted_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

source flow/supplies.tcl
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
write_db $stage_dir/eco1_grt.odb
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose -report_file_name $reports/eco1_check.rpt
source flow/supplies.tcl
detailed_route -output_drc $reports/eco1_drc.rpt -droute_end_iter 64 -verbose 1

# antennas after detailed routing
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas_released
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    source flow/supplies.tcl
    detailed_route -output_drc $reports/eco1_antenna_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/eco1_antenna.txt
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
source flow/supplies.tcl
write_db $stage_dir/5_3_eco.odb
