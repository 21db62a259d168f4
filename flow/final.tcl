source flow/load.tcl
source flow/reports.tcl

set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
read_stage $::env(FINAL_INPUT)
source flow/layer_rc.tcl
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
read_spef $stage_dir/6_final.spef
timing_reports final
set die [[ord::get_db_block] getDieArea]
save_image -resolution 2 -area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $edge}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png
mark_spares $reports/final.png 2
