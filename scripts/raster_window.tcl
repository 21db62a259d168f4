# usage: openroad -exit -no_init scripts/raster_window.tcl
# with WINDOW_ODB, WINDOW_LIBS (one corner's Liberty files), WINDOW_CORNER
# or WINDOW_TAPS, optionally WINDOW_SPEF; times the raster outputs at each
# tap in turn and fails if any tap misses its setup or hold budget. With
# WINDOW_CORNER the taps are the constraints' calibrated tap and the taps on
# either side of it, where drift between two measurements can leave the line.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(WINDOW_LIBS) {
    read_liberty $lib
}
read_db $::env(WINDOW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne ""} {
    read_spef $::env(WINDOW_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

if {[info exists ::env(WINDOW_TAPS)]} {
    set taps $::env(WINDOW_TAPS)
} else {
    set handle [open $::env(SDC_FUNC)]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set calibrated_taps \{(.*)\}$} $text -> table] ||
        ![dict exists $table $::env(WINDOW_CORNER)]} {
        puts "FAIL: no calibrated tap for $::env(WINDOW_CORNER) in $::env(SDC_FUNC)"
        exit 1
    }
    set calibrated [dict get $table $::env(WINDOW_CORNER)]
    set taps {}
    foreach tap [list [expr {$calibrated - 1}] $calibrated [expr {$calibrated + 1}]] {
        if {$tap >= 0 && $tap <= 15} {
            lappend taps $tap
        }
    }
}

set ports [get_ports {raster_data[*] raster_valid}]
set tap_pins [get_pins {u_core.u_output_link.tap_active*/Q}]
set misses 0
puts [format "%-4s %10s %10s" tap setup_ns hold_ns]
foreach tap $taps {
    foreach pin $tap_pins {
        regexp {tap_active\\?\[([0-3])\\?\]} [get_full_name $pin] -> bit
        set_case_analysis [expr {($tap >> $bit) & 1}] $pin
    }
    # each search frees the paths of the one before, so slacks are read at once
    set slacks {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -to $ports -path_delay $side -group_path_count 1] 0]
        if {$path eq ""} {
            puts "FAIL: no raster output path at tap $tap"
            exit 1
        }
        lappend slacks [expr {[$path slack] * 1e9}]
    }
    lassign $slacks setup_slack hold_slack
    puts [format "%-4d %10.3f %10.3f" $tap $setup_slack $hold_slack]
    if {$setup_slack < 0 || $hold_slack < 0} {
        incr misses
    }
}
if {$misses} {
    puts "FAIL: $misses of [llength $taps] taps miss the raster window"
    exit 1
}
puts "ok: every tap meets the raster window"
