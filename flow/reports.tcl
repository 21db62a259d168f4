# slack, paths and electrical checks of a stage, under the stage's name
proc timing_reports {stage} {
    set reports $::env(REPORT_DIR)
    tee -file $reports/${stage}_tns.txt -quiet {report_tns -digits 3}
    tee -file $reports/${stage}_wns.txt -quiet {report_worst_slack -max -digits 3}
    tee -file $reports/${stage}_wns.txt -append -quiet {report_worst_slack -min -digits 3}
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}
