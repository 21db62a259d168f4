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

# Spare cells drawn over a layout picture of the die, which the picture
# must cover at the given microns a pixel. The viewer's highlights are not
# drawn in a batch session, so the boxes are painted onto the file.
proc mark_spares {picture resolution} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron]) * $resolution}]
    set top [[$block getDieArea] yMax]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [format "rectangle %d,%d %d,%d" \
            [expr {int([$box xMin] / $scale) - 1}] [expr {int(($top - [$box yMax]) / $scale) - 1}] \
            [expr {int([$box xMax] / $scale) + 1}] [expr {int(($top - [$box yMin]) / $scale) + 1}]]
    }
    if {![llength $boxes]} {
        error "no spare cells to draw"
    }
    exec convert $picture -fill white -stroke white -draw [join $boxes " "] $picture
}
