# views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
# stages from the clock tree on repair hold at the fast corner as well
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) eq "slow fast"} {
    define_corners slow fast
    foreach lib $::env(LIBS_SLOW) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(LIBS_FAST) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIBS_SLOW) {
        read_liberty $lib
    }
}

# a name in the constraints that matches nothing is an error here, while
# OpenSTA only warns and drops the command.
proc read_constraints {file} {
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename ::$command ::lenient_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::lenient_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint 'COMMAND $args' matches nothing"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach command $commands {
        rename ::$command {}
        rename ::lenient_$command ::$command
    }
    if {$status} {
        error "reading $file failed: $message"
    }
}

proc read_stage {odb} {
    read_db $odb
    read_constraints $::env(SDC_FUNC)
}

# an endpoint or register without a timing check is an error. A port that is
# the source of a clock carries no data.
proc check_constrained {report} {
    set exempt {}
    foreach clock [all_clocks] {
        foreach source [$clock sources] {
            lappend exempt [get_full_name $source]
        }
    }
    set found {}
    foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
        foreach object [lrange $problem 1 end] {
            if {$object ni $exempt} {
                lappend found "[lindex $problem 0] $object"
            }
        }
    }
    set handle [open $report w]
    puts $handle "exempt: $exempt"
    foreach line $found {
        puts $handle $line
    }
    puts $handle "unconstrained: [llength $found]"
    close $handle
    if {[llength $found]} {
        error "[llength $found] unconstrained endpoints or unclocked registers, see $report"
    }
}

# The code registers and the test inputs are constants under case analysis, so
# repair_design would leave their nets unbuffered. They are released for
# electrical repair and held again after it.
proc free_constant_nets {} {
    set ::held_constants {}
    set pins [get_pins {u_core.u_output_link.tap_active*/Q u_core.u_output_link.fine_tap_active*/Q}]
    foreach port [get_ports {test_mode scan_enable}] {
        lappend pins [sta::get_port_pin $port]
    }
    foreach pin $pins {
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            lappend ::held_constants [list $pin $value]
            unset_case_analysis $pin
        }
    }
}

proc hold_constant_nets {} {
    foreach held $::held_constants {
        set_case_analysis [lindex $held 1] [lindex $held 0]
    }
}

# Diodes may go on the matched raster nets too, so those are released for
# the repair and held again after it.
proc repair_antennas_released {} {
    set held_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            lappend held_nets $net
            $net setDoNotTouch 0
        }
    }
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
}
