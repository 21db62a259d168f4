source flow/load.tcl

set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
read_stage $stage_dir/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/supplies.tcl

check_antennas -report_file $reports/final_antenna.txt
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $stage_dir/6_final.v

# timing on the flow's own extraction, slow corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $stage_dir/6_final.spef
tee -file $reports/final_wns.txt -quiet {report_worst_slack -max -digits 3}
tee -file $reports/final_wns.txt -append -quiet {report_worst_slack -min -digits 3}
tee -file $reports/final_tns.txt -quiet {report_tns -digits 3}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/final.png
