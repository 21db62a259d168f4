source flow/load.tcl
source flow/reports.tcl

set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
read_stage $stage_dir/4_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# out_clk selects the double-data-rate muxes and the forwarded clock's mux,
# and the timer carries it on through the matched cells behind them, where
# the tree builder would buffer it as a clock.
# The muxes' select arcs are cut while the tree is built.
set block [ord::get_db_block]
set ddr_muxes [get_cells {u_core.u_output_link.g_ddr*u_ddr_mux u_core.u_output_link.u_clock_mux}]
if {[llength $ddr_muxes] != 18} {
    error "expected 17 double-data-rate muxes and the clock mux, found [llength $ddr_muxes]"
}
set_disable_timing -from S -to X $ddr_muxes

# the tree builder connects the muxes' selects to its leaves, so they are
# released from do-not-touch until the tree stands
set select_muxes {}
foreach inst [$block getInsts] {
    if {[string match "u_core.u_output_link.g_ddr*" [$inst getName]] ||
        [$inst getName] eq "u_core.u_output_link.u_clock_mux"} {
        lappend select_muxes $inst
        $inst setDoNotTouch 0
    }
}

# clock trees
# The builder stops at the inverter that clocks the falling-edge registers,
# so a clock on the inverter's output, for this stage only, gives that net
# a tree of its own.
set inverted 0
set inverted_clocks {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_inv_*" [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            set name [$inst getName]
            create_generated_clock -name inverted_[incr inverted] -divide_by 1 -invert \
                -source [get_pins $name/A] [get_pins $name/Y]
            lappend inverted_clocks inverted_$inverted
            break
        }
    }
}
puts "inverted clocks: $inverted"

# the kit's fanout limit of 8 binds the tree too, so leaves drive at most
# eight sinks and the root is buffered every 100 um
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
foreach inst $select_muxes {
    $inst setDoNotTouch 1
}
foreach clock $inverted_clocks {
    delete_generated_clock [get_clocks $clock]
}

# Port budgets follow the built tree, so the constraints are read again.
# The select arcs stay cut through repair, which can crash where a clock
# is the data, and the matched raster cells are not repaired anyway.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 3 > $reports/cts_skew.txt
report_clock_latency -digits 3 > $reports/cts_latency.txt

# timing repair, setup at the slow corner and hold at both
free_constant_nets
repair_design
hold_constant_nets
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 0.05 -repair_tns 100
detailed_placement
unset_disable_timing -from S -to X $ddr_muxes
check_placement -verbose -report_file_name $reports/cts_check.rpt
source flow/supplies.tcl
write_db $stage_dir/5_cts.odb

# reports
estimate_parasitics -placement
timing_reports cts
