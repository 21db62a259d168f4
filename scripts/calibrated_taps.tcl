# usage: openroad -exit -no_init scripts/calibrated_taps.tcl
# with TAP_ODB, TAP_LIBS (one corner's Liberty files), optionally TAP_SPEF;
# with TAP_CORNER and TAP_SDC it fails unless the constraints time that
# corner at the tap that the calibration chooses in this layout
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(TAP_LIBS) {
    read_liberty $lib
}
read_db $::env(TAP_ODB)
create_clock -name out_clk -period 20.0 [get_ports out_clk]
set_propagated_clock [all_clocks]
if {[info exists ::env(TAP_SPEF)] && $::env(TAP_SPEF) ne ""} {
    read_spef $::env(TAP_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# the replica's edge leaves replica_launch at a rising edge and is sampled
# by replica_sample[k] at the next falling edge, so tap k has passed when
# its half-cycle path has setup slack
set launch [get_cells {u_core.u_output_link.replica_launch*}]
if {[llength $launch] != 1} {
    error "replica launch register not found"
}
set samples [dict create]
foreach cell [get_cells {u_core.u_output_link.replica_sample*}] {
    if {[regexp {replica_sample\\?\[([0-9]+)\\?\]} [get_full_name $cell] -> position]} {
        dict set samples $position $cell
    }
}
set count 0
set passed_run 1
for {set position 0} {$position < 64} {incr position} {
    if {![dict exists $samples $position]} {
        error "replica sample register $position not found"
    }
    set path [lindex [find_timing_paths -from $launch -to [dict get $samples $position] -path_delay max] 0]
    if {$path eq ""} {
        error "no path to replica sample register $position"
    }
    set slack [$path slack]
    if {$slack >= 0 && $passed_run} {
        incr count
    } else {
        set passed_run 0
    }
}
set scaled [expr {35 * $count + 64}]
set tap [expr {min(15, $scaled >> 7)}]
puts "replica count $count"
puts "calibrated tap $tap"

if {[info exists ::env(TAP_SDC)]} {
    set handle [open $::env(TAP_SDC)]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set calibrated_taps \{(.*)\}$} $text -> table]} {
        puts "FAIL: no calibrated_taps table in $::env(TAP_SDC)"
        exit 1
    }
    if {![dict exists $table $::env(TAP_CORNER)]} {
        puts "FAIL: $::env(TAP_SDC) gives no tap for $::env(TAP_CORNER)"
        exit 1
    }
    set timed [dict get $table $::env(TAP_CORNER)]
    if {$timed != $tap} {
        puts "FAIL: $::env(TAP_CORNER) is timed at tap $timed, the calibration picks $tap"
        exit 1
    }
    puts "ok: $::env(TAP_CORNER) is timed at the calibrated tap $tap"
}
