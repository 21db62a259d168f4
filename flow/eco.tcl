source flow/load.tcl
source flow/reports.tcl

set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
read_stage $stage_dir/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $stage_dir/5_3_eco_routed.spef
read_spef -corner slow $stage_dir/5_3_eco_routed.spef
read_spef -corner fast $stage_dir/5_3_eco_routed.spef
timing_reports eco_before

# repair on the routed wires
# The global-route estimate of the earlier stages saw a fraction of the
# capacitance that extraction finds on the long nets of the node loop, and
# left hold misses at the SRAM data inputs, whose slow-corner hold time is
# about 1 ns. The margins cover the sign-off extraction's 12% higher RC at
# the slow corner.
set ddr_muxes [get_cells {u_core.u_output_link.g_ddr*u_ddr_mux}]
set_disable_timing -from S -to X $ddr_muxes
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
free_constant_nets
repair_design -slew_margin 15 -cap_margin 15
hold_constant_nets
repair_timing -setup -skip_pin_swap -setup_margin 0.15 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -repair_tns 100
detailed_placement
unset_disable_timing -from S -to X $ddr_muxes

# nets of new, moved or resized cells are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] &&
        [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
source flow/supplies.tcl

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $stage_dir/5_3_eco.odb
check_antennas -report_file $reports/eco_antenna.txt
