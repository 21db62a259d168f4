# usage: openroad -exit -no_init scripts/raster_window.tcl
# with WINDOW_ODB, WINDOW_LIBS (one corner's Liberty files), WINDOW_CORNER
# or WINDOW_CODES (coarse/fine), optionally WINDOW_SPEF; fails if any code
# misses the raster window. With WINDOW_CORNER the codes are those of every
# replica count from 5% below the constraints' count less one to 5% above it
# plus one, for drift and for a replica 5% apart from the lines, within the
# count's own range, and both fine taps of the coarse tap of the count itself.
source [file join [file dirname [info script]] raster_corner.tcl]

if {[info exists ::env(WINDOW_CORNER)]} {
    set count [calibrated_count $::env(SDC_FUNC) $::env(WINDOW_CORNER)]
    lassign [count_code $count] position calibrated
    puts "$::env(WINDOW_CORNER): count c $count, position $position, slope $slope, offset $offset"
}

# rows are {count code case}
set rows {}
if {[info exists ::env(WINDOW_CODES)]} {
    foreach code $::env(WINDOW_CODES) {
        lappend rows [list - $code given]
    }
} else {
    set low [expr {max($lowest_count, int(floor(0.95 * $count)))}]
    set high [expr {min($highest_count, int(ceil(1.05 * $count)))}]
    set first [expr {max($lowest_count, $low - 1)}]
    set last [expr {min($highest_count, $high + 1)}]
    set cases [list \
        "c - 1 to c + 1" [expr {max($lowest_count, $count - 1)}] [expr {min($highest_count, $count + 1)}] \
        "5%" $low $high \
        "5% and drift" $first $last]
    for {set drifted $first} {$drifted <= $last} {incr drifted} {
        if {$drifted == $count} {
            set name c
        } elseif {abs($drifted - $count) == 1} {
            set name drift
        } elseif {$drifted >= $low && $drifted <= $high} {
            set name 5%
        } else {
            set name "5% and drift"
        }
        lassign [count_code $drifted] - coarse fine
        lappend rows [list $drifted $coarse/$fine $name]
    }
    for {set fine 0} {$fine < $fine_taps} {incr fine} {
        lappend rows [list - $calibrated/$fine "fine tap"]
    }
}

set misses [dict create]
puts [format "%-5s %-6s %10s %10s  %s" count code setup_ns hold_ns case]
foreach row $rows {
    lassign $row count code name
    lassign [code_slacks {*}[split $code /]] setup_slack hold_slack
    puts [format "%-5s %-6s %10.3f %10.3f  %s" $count $code $setup_slack $hold_slack $name]
    if {$setup_slack < 0 || $hold_slack < 0} {
        dict incr misses $name
    }
}

# fine step against the coarse step at the calibrated coarse tap, from the
# setup slacks
if {![info exists ::env(WINDOW_CODES)]} {
    set base_setup [lindex [code_slacks $calibrated 0] 0]
    if {$calibrated < $coarse_taps - 1} {
        set coarse_step [expr {$base_setup - [lindex [code_slacks [expr {$calibrated + 1}] 0] 0]}]
    } else {
        set coarse_step [expr {[lindex [code_slacks [expr {$calibrated - 1}] 0] 0] - $base_setup}]
    }
    set fine_step [expr {$base_setup - [lindex [code_slacks $calibrated 1] 0]}]
    puts ""
    puts [format "coarse step %.3f ns, fine step %.3f ns, %.2f of a coarse step" \
        $coarse_step $fine_step [expr {$fine_step / $coarse_step}]]
}

# worst of each case
proc print_worst {label slacks} {
    set setups [lmap pair $slacks {lindex $pair 0}]
    set holds [lmap pair $slacks {lindex $pair 1}]
    puts [format "%-26s %10.3f %10.3f" $label [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds]]
}

if {![info exists ::env(WINDOW_CODES)]} {
    puts ""
    puts [format "%-26s %10s %10s" case setup_ns hold_ns]
    foreach {name first last} $cases {
        set slacks [lmap row $rows {
            lassign $row count code
            if {$count eq "-" || $count < $first || $count > $last} {
                continue
            }
            code_slacks {*}[split $code /]
        }]
        print_worst "$name ($first to $last)" $slacks
    }
    set slacks [lmap row $rows {
        lassign $row count code
        if {$count ne "-"} {
            continue
        }
        code_slacks {*}[split $code /]
    }]
    print_worst "fine taps at coarse $calibrated" $slacks
}

if {[dict size $misses]} {
    set total [tcl::mathop::+ {*}[dict values $misses]]
    set parts [lmap {name number} $misses {string cat "$number $name"}]
    puts "FAIL: $total of [llength $rows] rows miss the raster window ([join $parts {, }])"
    exit 1
}
puts "ok: every code meets the raster window"
