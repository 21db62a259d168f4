source flow/load.tcl
source flow/reports.tcl

set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
read_stage $stage_dir/5_2_route.odb
source flow/layer_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
remove_fillers

# timing on the extracted wires
# A repair of timing with the whole chip routed again after it ended 1.5 ns
# worse than the route it started from (flow-09). Here the routed nets keep
# their wires: only the nets of resized or added cells are routed again.
# The extractor rewrites the wires that it reads into a form that the
# detailed router then refuses (DRT-1010), so it runs in a session of its own.
set ::env(EXTRACT_ODB) $stage_dir/5_2_route.odb
set ::env(EXTRACT_SPEF) $stage_dir/5_2_route.spef
exec openroad -exit -no_init flow/extract.tcl >@ stdout 2>@ stderr
read_spef $stage_dir/5_2_route.spef
timing_reports eco_before

set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        $inst setPlacementStatus LOCKED
    }
}

# the changed cells alone are legalized, and their nets lose their wires;
# returns the number of nets to route again
proc legalize_and_unroute {changed placed} {
    set block [ord::get_db_block]
    foreach inst $changed {
        $inst setPlacementStatus PLACED
    }
    detailed_placement -incremental
    foreach name [dict keys $placed] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    set unrouted 0
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr unrouted
            }
        }
    }
    return $unrouted
}

global_route -start_incremental

# The sign-off extraction reads SRAM pins about 10% slower and 15% more
# loaded than this one (signoff-03: 0.654 ns against 0.60 on A_DIN[52],
# 78.7 fF against 70 on the output FIFO's B_DOUT), hence the margins.
# the double-data-rate muxes' select arcs are cut, as in the repair stages
set ddr_muxes [get_cells {u_core.u_output_link.g_ddr*u_ddr_mux}]
set_disable_timing -from S -to X $ddr_muxes
# An sg13g2_buf_1 from this repair drove 83 fF to an SRAM input (0.696 ns,
# timing-06), and another added 0.35 ns to an SRAM read path (flow-15a), so
# the repair starts at the next size.
set_dont_use [get_lib_cells sg13g2_buf_1]
free_constant_nets
repair_design -slew_margin 15 -cap_margin 20
hold_constant_nets
# The setup repair aims 0.15 ns above zero: in flow-19 this stage's final
# report read +0.076 ns where the sign-off extraction read -0.010 ns on the
# node SRAM read into the update hazard, which new placements had left
# between -0.115 and +0.023 ns (flow-16 to flow-19). Buffer removal stays
# off here: on flow-27's routed database its first move stopped the repair
# with a segmentation fault inside the resizer's tree stitching, and a
# removed buffer would leave its nets to be routed again in any case.
repair_timing -setup -setup_margin 0.15 -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_passes 10
unset_disable_timing -from S -to X $ddr_muxes

# resized cells and new buffers move, every other cell stays
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
            lappend changed $inst
        }
    } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco timing: [llength $changed] cells resized or added"
puts "eco timing: [legalize_and_unroute $changed $placed] nets routed again"
source flow/supplies.tcl
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
if {[llength $changed]} {
    detailed_route -output_drc $reports/eco_timing_drc.rpt -droute_end_iter 64 -verbose 1
}

# antennas after detailed routing
# Long wires that the detailed router lays out differently from the global
# route can break the antenna rule again (17 nets in flow-09). The diodes
# go in until none is left, and the rows are closed again after the last
# detailed route.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas_released
    source flow/supplies.tcl
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# gates that the diodes leave exposed
# The router can join the diodes to a gate over a higher metal than the long
# wire that reaches it: three diodes on net14984 met its Metal2 trunk only
# through Metal3, which left 220 against 200 on Metal2 (flow-15a). Such a
# gate goes to its next size, whose larger gate area lowers the ratio, and
# its nets are routed again.
if {[check_antennas -report_file $reports/eco_antenna_left.txt]} {
    set exposed {}
    set pin ""
    set report [open $reports/eco_antenna_left.txt]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)/[^/\s]+\s} $line -> name]} {
            set pin $name
        } elseif {[string match "*VIOLATED*" $line] && $pin ne "" && $pin ni $exposed} {
            lappend exposed $pin
        }
    }
    close $report
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set placed [$inst getName] {}
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    set upsized {}
    foreach name $exposed {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]} {
            continue
        }
        foreach larger {2 4 8 16} {
            set larger_master [[ord::get_db] findMaster ${base}_$larger]
            if {$larger > $size && $larger_master ne "NULL"} {
                $inst swapMaster $larger_master
                lappend upsized $inst
                puts "eco antennas: $name from $master to ${base}_$larger"
                break
            }
        }
    }
    puts "eco antennas: [legalize_and_unroute $upsized $placed] nets routed again"
    source flow/supplies.tcl
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_upsize_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/eco_antenna.txt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose -report_file_name $reports/eco_check.rpt
source flow/supplies.tcl
write_db $stage_dir/5_3_eco.odb
