# usage: openroad -exit -no_init scripts/reset_paths.tcl
# with RESET_ODB, RESET_LIBS (one corner's Liberty files), RESET_SDC,
# RESET_CORNER, RESET_SPEF and RESET_REPORT, or RESET_NETLIST, TECH_LEF and
# CELL_LEFS in place of RESET_ODB and RESET_SPEF for a synthesized netlist
# with ideal clocks; times the assertion of every domain reset from its
# synchronizer to the SRAM inputs and fails on a negative slack, on a macro
# that no such path reaches and on a path from rst_n to a macro input that
# passes no clocked stage
source [file join [file dirname [info script]] timing_report.tcl]

# the SRAM views name their fast corner by another temperature, so only the
# process word is compared
set corner $::env(RESET_CORNER)
set process [lindex [split $corner _] 0]
foreach lib $::env(RESET_LIBS) {
    if {[regexp {sg13g2_(stdcell|sram)} [file tail $lib]] && [string first "_${process}_" [file tail $lib]] < 0} {
        puts "FAIL: $lib is not a Liberty file of $corner"
        exit 1
    }
    read_liberty $lib
}

if {[info exists ::env(RESET_NETLIST)]} {
    require_files {RESET_NETLIST RESET_SDC TECH_LEF}
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(RESET_NETLIST)
    link_design wre_chip
    read_sdc $::env(RESET_SDC)
    set source "$::env(RESET_NETLIST), ideal clocks, no parasitics"
} else {
    require_files {RESET_ODB RESET_SDC RESET_SPEF}
    if {[file rootname [file tail $::env(RESET_SPEF)]] ne $corner} {
        puts "FAIL: $::env(RESET_SPEF) is not the extraction of $corner"
        exit 1
    }
    load_design $::env(RESET_ODB) $::env(RESET_SDC) $::env(RESET_SPEF)
    set source "$::env(RESET_ODB), parasitics $::env(RESET_SPEF)"
}

# OpenSTA stops at clear pins unless told otherwise
set sta_preset_clear_arcs_enabled 1

# synchronizer stages of the domains whose registers drive SRAM inputs
set stages {}
foreach sync {core_por core_reset out_por out_reset host_reset} {
    # the tie cell that holds a stage's unused reset pin shares its name
    set found [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" "u_core.u_${sync}_sync.stage*"]
    if {[llength $found] != 2} {
        problem "u_core.u_${sync}_sync: [llength $found] stages, expected 2"
    }
    set stages [concat $stages $found]
}

set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
if {[llength $macros] != 12} {
    problem "[llength $macros] SRAM macros, expected 12"
}

# every timed input but the clocks
set macro_inputs {}
set rows {}
foreach macro $macros {
    set inputs {}
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
        if {![string match *CLK [get_property $pin lib_pin_name]]} {
            lappend inputs $pin
        }
    }
    set macro_inputs [concat $macro_inputs $inputs]
    set name [get_full_name $macro]
    set row [list $name]
    foreach side {max min} {
        set role [expr {$side eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -from $stages -to $inputs -path_delay $side \
            -group_path_count [llength $inputs] -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $paths]} {
            problem "$name $role: no path from a reset synchronizer"
            lappend row 0 - -
            continue
        }
        set worst {}
        set ends {}
        foreach path $paths {
            set end [get_full_name [get_property $path endpoint]]
            lappend ends $end
            set launch [clock_name [get_property $path startpoint_clock]]
            set capture [clock_name [$path target_clk]]
            if {$launch ne $capture} {
                problem "$end $role: reset launched by $launch, captured by $capture"
            }
            if {![$path is_check] || [$path is_path_delay]} {
                problem "$end $role: not a register check"
            }
            set slack [expr {[$path slack] * 1e9}]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $end [get_full_name [get_property $path startpoint]]]
            }
        }
        if {[lindex $worst 0] < 0} {
            problem [format "%s %s: slack %.3f ns" [lindex $worst 1] $role [lindex $worst 0]]
        }
        lappend row [llength [lsort -unique $ends]] [lindex $worst 0] [lindex $worst 1]
    }
    lappend rows $row
}

# rst_n itself must stop at a clocked stage
set direct [find_timing_paths -from [get_ports rst_n] -to $macro_inputs -path_delay max \
    -unconstrained -group_path_count 20 -endpoint_path_count 1]
foreach path $direct {
    problem "rst_n reaches [get_full_name [get_property $path endpoint]] without a clocked stage"
}

# report
set out [open $::env(RESET_REPORT) w]
puts $out "reset assertion to SRAM inputs at $corner"
puts $out "design       $source"
puts $out "constraints  $::env(RESET_SDC)"
puts $out "stages       [llength $stages]"
puts $out "rst_n paths  [llength $direct]"
puts $out ""
puts $out "Slack in ns of the worst path from a reset synchronizer stage through clear"
puts $out "and preset arcs to an input of each macro; pins counts the inputs reached."
puts $out ""
puts $out [format "%-34s %5s %9s %9s  %s" macro pins setup hold "worst setup pin"]
foreach row [lsort -dictionary -index 0 $rows] {
    lassign $row name setup_pins setup_slack setup_end hold_pins hold_slack hold_end
    puts $out [format "%-34s %5s %9s %9s  %s" $name $setup_pins [ns $setup_slack] [ns $hold_slack] $setup_end]
}
finish_report $out $::env(RESET_REPORT) $problems \
    "[llength $rows] macros, every reset path to their inputs met and none from rst_n unclocked"
