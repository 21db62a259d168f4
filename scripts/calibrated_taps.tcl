# usage: openroad -exit -no_init scripts/calibrated_taps.tcl
# with TAP_ODB, TAP_LIBS (one corner's Liberty files), optionally TAP_SPEF;
# it fails where the count lies at either end of its range, and
# with TAP_CORNER and TAP_SDC unless the constraints time that
# corner at the replica count that this layout gives, and with TAP_BUDGET
# (that corner's raster budget) and TAP_RESIDUAL_NS unless the calibration's
# position lies that close to the balance of setup and hold
source [file join [file dirname [info script]] calibration.tcl]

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
    if {![file isfile $::env(TAP_SPEF)]} {
        puts "FAIL: no extraction at $::env(TAP_SPEF)"
        exit 1
    }
    read_spef $::env(TAP_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# replica cells and sample registers, exactly one register for each tap
# from sample_first on
set cells [get_cells -quiet {u_core.u_output_link.u_delay_line.g_replica*}]
set masters [lsort -unique [lmap cell $cells {get_property $cell ref_name}]]
set structure {}
if {[llength $cells] != $replica_cells || $masters ne "sg13g2_dlygate4sd1_1"} {
    lappend structure "the replica holds [llength $cells] cells of [join $masters {, }],\
        expected $replica_cells sg13g2_dlygate4sd1_1"
}
set launch [get_cells -quiet {u_core.u_output_link.replica_launch*}]
if {[llength $launch] != 1} {
    lappend structure "replica launch register not found"
}
set samples [dict create]
foreach cell [get_cells -quiet {u_core.u_output_link.replica_sample*}] {
    if {[regexp {replica_sample\\?\[([0-9]+)\\?\]} [get_full_name $cell] -> index]} {
        dict set samples $index $cell
    }
}
set indices [lsort -integer [dict keys $samples]]
set expected {}
for {set index $sample_first} {$index < $replica_cells} {incr index} {
    lappend expected $index
}
if {$indices ne $expected} {
    lappend structure "[llength $indices] replica sample registers on taps [lindex $indices 0] to\
        [lindex $indices end], expected [llength $expected] on taps $sample_first to [expr {$replica_cells - 1}]"
}
foreach failure $structure {
    puts "FAIL: $failure"
}
if {[llength $structure]} {
    exit 1
}

# The replica's edge leaves replica_launch at a rising edge and is sampled
# by replica_sample[k] at the next rising edge, so tap k is high when its
# one-period path has setup slack. As in the logic, the count is the first
# sampled tap still low, and later taps are not read.
set count $highest_count
foreach index $indices {
    set path [lindex [find_timing_paths -from $launch -to [dict get $samples $index] -path_delay max] 0]
    if {$path eq ""} {
        puts "FAIL: no path to replica sample register $index"
        exit 1
    }
    if {[$path slack] < 0} {
        set count $index
        break
    }
}
lassign [calibration_setting] slope offset
lassign [calibration_code $count $slope $offset] position coarse fine
puts "replica count $count"
puts "calibration slope $slope, offset $offset"
puts "calibrated code $coarse/$fine at position $position"

set failures {}

# a count at either end says only that the edge lies outside the sampled taps
if {$count == $lowest_count} {
    lappend failures "tap $sample_first is still low, so the edge stops before the sampled taps"
} elseif {$count == $highest_count} {
    lappend failures "tap [expr {$replica_cells - 1}] is high, so the edge passes every sampled tap"
}

if {[info exists ::env(TAP_SDC)]} {
    set timed [calibrated_count $::env(TAP_SDC) $::env(TAP_CORNER)]
    if {$timed != $count} {
        lassign [calibration_code $timed $slope $offset] - timed_coarse timed_fine
        lappend failures "$::env(TAP_CORNER) is timed at count $timed (code $timed_coarse/$timed_fine),\
            the replica counts $count (code $coarse/$fine)"
    }
}

# balance from the raster budget, in 1/256 of a coarse tap
if {[info exists ::env(TAP_BUDGET)]} {
    if {![info exists ::env(TAP_RESIDUAL_NS)]} {
        puts "FAIL: TAP_BUDGET needs TAP_RESIDUAL_NS"
        exit 1
    }
    if {![file isfile $::env(TAP_BUDGET)]} {
        puts "FAIL: no raster budget at $::env(TAP_BUDGET)"
        exit 1
    }
    set handle [open $::env(TAP_BUDGET)]
    set text [read $handle]
    close $handle
    set number {(-?[0-9]+\.[0-9]+)}
    if {![regexp -line "^balance position $number, coarse step $number ns\$" $text -> balance step]} {
        puts "FAIL: $::env(TAP_BUDGET) gives no balance position"
        exit 1
    }
    set residual [expr {$position - $balance}]
    set residual_ns [expr {$residual / 256.0 * $step}]
    puts [format "balance position %.1f, residual %+.1f/256 of a coarse tap, %+.4f ns" $balance $residual $residual_ns]
    if {abs($residual_ns) > $::env(TAP_RESIDUAL_NS)} {
        lappend failures [format "position %d lies %+.4f ns from the balance, %.3f ns allowed" \
            $position $residual_ns $::env(TAP_RESIDUAL_NS)]
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "ok: replica count $count, code $coarse/$fine"
