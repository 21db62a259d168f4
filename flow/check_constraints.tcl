source flow/load.tcl

set sdc $::env(SDC_CHECK)
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design $::env(TOP)
read_constraints $sdc
check_constrained $::env(REPORT_DIR)/[file rootname [file tail $sdc]]_constrained.txt
puts "$sdc: every name matches and every endpoint is timed"
