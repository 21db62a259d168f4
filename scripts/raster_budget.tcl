# usage: openroad -exit -no_init scripts/raster_budget.tcl
# with WINDOW_ODB, WINDOW_LIBS, WINDOW_CORNER, optionally WINDOW_SPEF and
# WINDOW_PORTS (some raster ports alone); breaks the worst setup and hold
# paths to the raster pads at the corner's calibrated code into their stages,
# splits the window into what each takes, finds where setup and hold balance
# over the coarse taps at fine tap 0, and measures the fine tap's step
source [file join [file dirname [info script]] raster_corner.tcl]

# the constraints derate every cell and net of these paths by 5%
set derate {max {data 1.05 clock 0.95} min {data 0.95 clock 1.05}}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# the select tree is every out_clk buffer ahead of the DDR muxes' and the
# clock mux's selects, numbered from the pad by read_path; the wires into
# it and into the selects are stages of their own. The line's tap select has
# one stage a level, the forwarded clock's muxes included.
proc stage_of {pin cell} {
    if {$cell eq "in"} {
        return "out_clk port"
    }
    set lib_pin [get_lib_pins -quiet $cell/[file tail $pin]]
    if {[llength $lib_pin] != 1} {
        fail "no Liberty pin for $pin ($cell)"
    }
    set inst [file dirname $pin]
    set stage ""
    switch -glob -- $inst {
        u_pad_out_clk { set stage "out_clk pad" }
        *u_ddr_mux - *u_clock_mux { set stage "DDR mux select" }
        *u_delay_line.*g_cell* { set stage "delay cells" }
        *u_delay_line.*g_group* - *u_delay_line.u_clock_group { set stage "group mux4" }
        *u_delay_line.*g_half* - *u_delay_line.u_clock_half { set stage "half mux4" }
        *u_delay_line.*u_fine_cell { set stage "fine buffer" }
        *u_delay_line.*u_fine_select - *u_delay_line.u_clock_fine_select { set stage "fine mux2" }
        *u_delay_line.*u_select - *u_delay_line.u_clock_select { set stage "coarse mux2" }
        scan_select* - pad_match* { set stage "test-mode mux" }
        *.rise_hold* - *.fall_hold* { set stage "half register" }
        u_pad_raster*_driver { set stage "pad driver" }
        u_pad_raster* { set stage "output pad" }
    }
    if {$stage eq "" && ([string match {sg13g2_buf_*} $cell] || [string match {sg13g2_inv_*} $cell])} {
        set stage "select tree"
    }
    if {$stage eq ""} {
        fail "no stage for $pin ($cell)"
    }
    if {[get_property $lib_pin direction] eq "input"} {
        if {$stage eq "select tree" || ($stage eq "DDR mux select" && [file tail $pin] eq "S")} {
            return "select tree wires"
        }
        return routing
    }
    return $stage
}

# worst path of one side, as the timer reports it
proc read_path {side} {
    sta::redirect_string_begin
    report_checks -path_delay $side -to $::raster_ports -group_path_count 1 \
        -format full_clock_expanded -fields {input_pin} -digits 6
    set text [sta::redirect_string_end]

    set path [dict create data {} clock {} terms {}]
    set levels [dict create data 0 clock 0]
    set part ""
    set number {(-?[0-9]+\.[0-9]+)}
    foreach line [split $text \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {[regexp "^$number $number (\[v^\]) (\\S+) \\((.+)\\)\$" $line -> delay time edge pin cell]} {
            if {$part eq ""} {
                fail "report point before its clock: $line"
            }
            if {$cell eq "out"} {
                dict set path $part.port $pin
                dict set path $part.edge [expr {$edge eq "^" ? "rise" : "fall"}]
                continue
            }
            set stage [stage_of $pin $cell]
            if {$stage eq "select tree"} {
                dict incr levels $part
                set stage "select tree [dict get $levels $part]"
            }
            dict lappend path $part [list $pin $edge $stage $delay]
        } elseif {[regexp "^$number $number clock (\\S+) \\((rise|fall) edge\\)\$" $line -> delay time clock edge]} {
            set part [expr {$clock eq "raster_clk" ? "clock" : "data"}]
        } elseif {[regexp "^$number $number (clock uncertainty|clock reconvergence pessimism|output external delay)\$" $line -> delay time term]} {
            dict set path terms $term $delay
        } elseif {[regexp "^$number slack \\((MET|VIOLATED)\\)\$" $line -> slack]} {
            dict set path slack $slack
        } elseif {$line eq "" || [regexp {^(Startpoint|Endpoint|Path Group|Path Type): } $line] ||
                  [regexp {^-+$} $line] || $line eq "Delay Time Description" ||
                  [regexp "^$number $number clock source latency\$" $line] ||
                  [regexp "^-?$number data (arrival|required) time\$" $line]} {
            continue
        } else {
            fail "unparsed report line: $line"
        }
    }
    dict set path levels [tcl::mathfunc::max {*}[dict values $levels]]
    foreach key {data clock data.port clock.port slack} {
        if {![dict exists $path $key] || [dict get $path $key] eq ""} {
            fail "the $side report has no $key"
        }
    }
    foreach term {{clock uncertainty} {clock reconvergence pessimism} {output external delay}} {
        if {![dict exists $path terms $term]} {
            fail "the $side report has no $term"
        }
    }
    return $path
}

# stage sums of one path: timed and nominal delay of data and clock, each
# split into the part common to both and the rest
proc add {sums key value} {
    upvar $sums table
    if {![dict exists $table $key]} {
        dict set table $key 0.0
    }
    dict set table $key [expr {[dict get $table $key] + $value}]
}

proc budget {side path} {
    set data [dict get $path data]
    set clock [dict get $path clock]
    set common 0
    while {$common < [llength $data] && $common < [llength $clock] &&
           [lrange [lindex $data $common] 0 1] eq [lrange [lindex $clock $common] 0 1]} {
        incr common
    }
    set sums [dict create]
    foreach part {data clock} {
        set factor [dict get $::derate $side $part]
        set index 0
        foreach point [dict get $path $part] {
            lassign $point pin edge stage delay
            set place [expr {$index < $common ? "common" : $part}]
            set nominal [expr {$delay / $factor}]
            add sums "$place|$stage|$part|timed" $delay
            add sums "$place|$stage|$part|nominal" $nominal
            add sums "$part|timed" $delay
            add sums "$part|nominal" $nominal
            add sums "derate|[derate_group $place $stage]" [expr {abs($delay - $nominal)}]
            if {$stage eq "output pad"} {
                add sums "pad|$part" $nominal
            }
            if {$stage eq "delay cells"} {
                add sums "cells|count" 1
                add sums "cells|nominal" $nominal
            }
            incr index
        }
    }
    dict set sums common_point [lindex [lindex $data [expr {$common - 1}] 0] 0]
    return $sums
}

proc derate_group {place stage} {
    if {$place eq "common"} {
        return common
    }
    switch -glob -- $stage {
        "output pad" { return pads }
        "delay cells" - "fine buffer" { return line }
        "select tree*" { return select }
    }
    return other
}

proc value {sums key} {
    if {[dict exists $sums $key]} {
        return [dict get $sums $key]
    }
    return 0.0
}

# the budget of one port alone, with WINDOW_PORTS
if {[info exists ::env(WINDOW_PORTS)]} {
    set raster_ports [get_ports $::env(WINDOW_PORTS)]
}

set corner $::env(WINDOW_CORNER)
set count [calibrated_count $::env(SDC_FUNC) $corner]
lassign [count_code $count] position calibrated calibrated_fine
set code $calibrated/$calibrated_fine
puts "$corner: count $count, slope $slope, offset $offset, position $position, code $code"
set_code $calibrated $calibrated_fine

set results [dict create]
foreach side {max min} {
    set path [read_path $side]
    set stages [list "out_clk port" "out_clk pad"]
    for {set level 1} {$level <= [dict get $path levels]} {incr level} {
        lappend stages "select tree $level"
    }
    lappend stages "select tree wires" "half register" "DDR mux select" "delay cells" "group mux4" \
        "half mux4" "coarse mux2" "fine buffer" "fine mux2" "test-mode mux" "pad driver" "output pad" routing
    set sums [budget $side $path]
    dict set results $side $sums
    set name [expr {$side eq "max" ? "setup" : "hold"}]

    puts [format "%s at code %s: %s %s against %s %s, common point %s, slack %.3f ns" $name $code \
        [dict get $path data.port] [dict get $path data.edge] \
        [dict get $path clock.port] [dict get $path clock.edge] \
        [dict get $sums common_point] [dict get $path slack]]
    puts [format "  %-8s %-18s %9s %9s %9s %9s" part stage data_nom derate clock_nom derate]
    foreach place {common data clock} {
        foreach stage $stages {
            set row {}
            foreach part {data clock} {
                set timed [value $sums "$place|$stage|$part|timed"]
                set nominal [value $sums "$place|$stage|$part|nominal"]
                lappend row $nominal [expr {abs($timed - $nominal)}]
            }
            if {[tcl::mathop::+ {*}$row] == 0} {
                continue
            }
            puts [format "  %-8s %-18s %9.4f %9.4f %9.4f %9.4f" $place $stage {*}$row]
        }
    }

    # the window's edges, from the check's own terms
    set terms [dict get $path terms]
    set external [dict get $terms {output external delay}]
    set uncertainty [dict get $terms {clock uncertainty}]
    set pessimism [dict get $terms {clock reconvergence pessimism}]
    set offset [expr {[value $sums data|timed] - [value $sums clock|timed]}]
    set edge [expr {$external + $uncertainty + $pessimism}]
    if {$side eq "max"} {
        set slack [expr {$edge - $offset}]
    } else {
        set slack [expr {$offset - $edge}]
    }
    if {abs($slack - [dict get $path slack]) > 0.0005} {
        fail [format "%s stages add up to a slack of %.4f ns, the timer reports %.4f ns" \
            $name $slack [dict get $path slack]]
    }
    dict set results $side.edge $edge
    dict set results $side.slack $slack
    dict set results $side.offset_nominal [expr {[value $sums data|nominal] - [value $sums clock|nominal]}]
    dict set results $side.pads_nominal [expr {[value $sums pad|data] - [value $sums pad|clock]}]
}

# the window and what each item takes from it
set setup [dict get $results max]
set hold [dict get $results min]
set window [expr {[dict get $results max.edge] - [dict get $results min.edge]}]
set offset_spread [expr {[dict get $results max.offset_nominal] - [dict get $results min.offset_nominal]}]
set pad_spread [expr {[dict get $results max.pads_nominal] - [dict get $results min.pads_nominal]}]
set items [list \
    "derate, common path" [expr {[value $setup derate|common] + [value $hold derate|common]}] \
    "derate, select tree after it" [expr {[value $setup derate|select] + [value $hold derate|select]}] \
    "derate, output pads" [expr {[value $setup derate|pads] + [value $hold derate|pads]}] \
    "derate, delay cells and buffer" [expr {[value $setup derate|line] + [value $hold derate|line]}] \
    "derate, other stages" [expr {[value $setup derate|other] + [value $hold derate|other]}] \
    "output pads, rise and fall" $pad_spread \
    "other stages, bits and edges" [expr {$offset_spread - $pad_spread}]]
puts "window at code $code"
puts [format "  %-32s %8.3f" "window after uncertainty" $window]
set left $window
foreach {item amount} $items {
    puts [format "  %-32s %8.3f" $item [expr {-$amount}]]
    set left [expr {$left - $amount}]
}
puts [format "  %-32s %8.3f" "left (setup + hold slack)" $left]
set slack_sum [expr {[dict get $results max.slack] + [dict get $results min.slack]}]
if {abs($left - $slack_sum) > 0.001} {
    fail [format "the items leave %.4f ns, the slacks add up to %.4f ns" $left $slack_sum]
}

# one tap, on the worst paths
foreach side {max min} name {setup hold} {
    set sums [dict get $results $side]
    set cells [value $sums cells|count]
    if {$cells > 0} {
        puts [format "  %-32s %8.3f (%s path, %d cells)" "tap step, nominal" \
            [expr {[value $sums cells|nominal] / $cells}] $name [expr {int($cells)}]]
    }
}

# every coarse tap at fine tap 0 for the balance of setup and hold. Their
# difference moves by twice the nominal step, since the data is derated
# late for setup and early for hold.
puts [format "%-6s %10s %10s" code setup_ns hold_ns]
set gaps {}
set setups {}
for {set tap 0} {$tap < $coarse_taps} {incr tap} {
    lassign [code_slacks $tap 0] setup_slack hold_slack
    lappend gaps [expr {$setup_slack - $hold_slack}]
    lappend setups $setup_slack
    puts [format "%-6s %10.3f %10.3f" $tap/0 $setup_slack $hold_slack]
}
set balance ""
for {set tap 0} {$tap < $coarse_taps - 1} {incr tap} {
    set gap_here [lindex $gaps $tap]
    set gap_next [lindex $gaps [expr {$tap + 1}]]
    if {$gap_here >= 0 && $gap_next < 0} {
        set fraction [expr {$gap_here / ($gap_here - $gap_next)}]
        set balance [expr {$tap + $fraction}]
        set step [expr {($gap_here - $gap_next) / 2}]
        set setup_here [lindex $setups $tap]
        set margin [expr {$setup_here + $fraction * ([lindex $setups [expr {$tap + 1}]] - $setup_here)}]
    }
}
if {$balance eq ""} {
    fail "setup and hold slack do not cross between taps 0 and [expr {$coarse_taps - 1}]"
}
puts [format "balance at tap %.3f, %.3f ns of setup and hold slack each" $balance $margin]
puts [format "balance position %.1f, coarse step %.4f ns" [expr {256 * $balance}] $step]

# both fine taps at the calibrated coarse tap
set next [expr {min($calibrated + 1, $coarse_taps - 1)}]
set coarse_step [expr {([lindex $gaps [expr {$next - 1}]] - [lindex $gaps $next]) / 2}]
puts [format "fine taps at coarse tap %d, coarse step %.4f ns" $calibrated $coarse_step]
puts [format "%-6s %10s %10s %10s" code setup_ns hold_ns line_ns]
set line_delays {}
for {set fine 0} {$fine < $fine_taps} {incr fine} {
    lassign [code_slacks $calibrated $fine] setup_slack hold_slack
    set line [expr {([lindex $gaps $calibrated] - ($setup_slack - $hold_slack)) / 2}]
    lappend line_delays $line
    puts [format "%-6s %10.3f %10.3f %10.4f" $calibrated/$fine $setup_slack $hold_slack $line]
}
set fine_step [lindex $line_delays 1]
puts [format "fine step %.4f ns, %.3f of a coarse step" $fine_step [expr {$fine_step / $coarse_step}]]
set code_position [expr {256 * ($calibrated + [lindex $line_delays $calibrated_fine] / $coarse_step)}]
puts [format "code %s lies at position %.1f, %+.1f/256 of a coarse tap from the calibration's %d, %+.4f ns" \
    $code $code_position [expr {$code_position - $position}] $position \
    [expr {($code_position - $position) / 256 * $coarse_step}]]

# What the count's drift and the code's rounding take from each side, at the
# balance's coarse step. A count moves the position by S/256 of a step, and
# the code, rounded to half steps, lies up to 0.25, 0.75 - f or f - 0.25 of
# a step from it for a fine step of f.
set fraction [expr {$fine_step / $coarse_step}]
set rounding [tcl::mathfunc::max 0.25 [expr {0.75 - $fraction}] [expr {$fraction - 0.25}]]
puts [format "one count %.4f ns, 5%% of count %d %.4f ns, code against position %.4f ns at most" \
    [expr {$slope / 256.0 * $step}] $count [expr {0.05 * $slope * $count / 256.0 * $step}] [expr {$rounding * $step}]]
