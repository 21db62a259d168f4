# usage: openroad -exit -no_init scripts/reset_paths.tcl
# with RESET_ODB, RESET_LIBS (one corner's Liberty files), RESET_SDC,
# RESET_CORNER, RESET_SPEF and RESET_REPORT, or RESET_NETLIST, TECH_LEF and
# CELL_LEFS in place of RESET_ODB and RESET_SPEF for a synthesized netlist
# with ideal clocks; times the assertion of every domain reset from its
# synchronizer to the SRAM inputs and fails on a negative slack, on a write
# port that the SRAM enable gate leaves free, on a port that no such path
# reaches and on a path from rst_n to a macro input that passes no clocked
# stage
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
    # the reset nets have no buffer trees before placement, so slacks are
    # printed but only the structure is judged
    set judge_slack 0
} else {
    require_files {RESET_ODB RESET_SDC RESET_SPEF}
    if {[file rootname [file tail $::env(RESET_SPEF)]] ne $corner} {
        puts "FAIL: $::env(RESET_SPEF) is not the extraction of $corner"
        exit 1
    }
    load_design $::env(RESET_ODB) $::env(RESET_SDC) $::env(RESET_SPEF)
    set source "$::env(RESET_ODB), parasitics $::env(RESET_SPEF)"
    set judge_slack 1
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

# the gate that disables the write ports must take the core reset
# synchronizer's last stage, so it falls at the edge that starts the clear
set gate_name u_core.u_core_reset_sync.g_macro_enable.u_gate
set gate [get_cells -quiet -filter "ref_name =~ sg13g2_or2_*" $gate_name]
set gate_pin {}
if {[llength $gate] != 1} {
    problem "$gate_name: no or2 cell that gates the SRAM enables"
} else {
    set gate_pin [get_pins $gate_name/X]
    set gate_sources [get_fanin -to [get_pins $gate_name/A] -startpoints_only -only_cells]
    set gate_source_names [lsort [lmap cell $gate_sources {get_full_name $cell}]]
    if {[llength $gate_source_names] != 1 || ![string match u_core.u_core_reset_sync.stage2* [lindex $gate_source_names 0]]} {
        problem "$gate_name/A comes from $gate_source_names, not u_core.u_core_reset_sync.stage2"
    }
}

# worst path from a synchronizer stage to a set of pins, or {} for none
proc worst_reset_path {stages pins side} {
    set paths [find_timing_paths -from $stages -to $pins -path_delay $side \
        -group_path_count [llength $pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set role [expr {$side eq "max" ? "setup" : "hold"}]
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
            set worst [list $slack $end]
        }
    }
    if {![llength $paths]} {
        return {}
    }
    if {$::judge_slack && [lindex $worst 0] < 0} {
        problem [format "%s %s: slack %.3f ns" [lindex $worst 1] $role [lindex $worst 0]]
    }
    return [list [llength [lsort -unique $ends]] {*}$worst]
}

# every timed input but the clocks, by port
set macro_inputs {}
set ports {}
foreach macro $macros {
    set name [get_full_name $macro]
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
        set pin_name [get_property $pin lib_pin_name]
        if {[string match *CLK $pin_name]} {
            continue
        }
        lappend macro_inputs $pin
        dict lappend ports [list $name [string index $pin_name 0]] $pin
    }
}

# Hold at the edge that starts the clear, on every input, with the gate
# free. The next edge is checked with the gate held low, since it is timed
# to disable the write ports by then: a port whose enable is then constant
# takes no access, and the clear may change its other inputs at any time.
# Only a constant 0 counts: an enable tied high also has no timed path.
set rows {}
dict for {key pins} $ports {
    set hold [worst_reset_path $stages $pins min]
    if {![llength $hold]} {
        problem "[join $key " port "] hold: no path from a reset synchronizer"
        set hold {0 - -}
    }
    dict set rows $key $hold
}

# rst_n itself must stop at a clocked stage
set direct [find_timing_paths -from [get_ports rst_n] -to $macro_inputs -path_delay max \
    -unconstrained -group_path_count 20 -endpoint_path_count 1]
foreach path $direct {
    problem "rst_n reaches [get_full_name [get_property $path endpoint]] without a clocked stage"
}

if {[llength $gate_pin]} {
    set_case_analysis 0 $gate_pin
}
set held_ports 0
foreach key [dict keys $ports] {
    lassign $key name side
    set enable [get_pins -quiet $name/${side}_MEN]
    set value [expr {[llength $enable] == 1 ? [sta::pin_sim_logic_value $enable] : "none"}]
    set disabled [expr {$value eq "0"}]
    if {$side eq "A" && !$disabled} {
        problem "$name port A: the gate leaves its enable free (logic value $value with the gate low)"
    }
    if {$disabled} {
        incr held_ports
        set setup {0 disabled -}
    } else {
        set setup [worst_reset_path $stages [dict get $ports $key] max]
        if {![llength $setup]} {
            set setup {0 - -}
        }
    }
    dict set rows $key [concat $setup [dict get $rows $key]]
}

# report
set out [open $::env(RESET_REPORT) w]
puts $out "reset assertion to SRAM inputs at $corner"
puts $out "design       $source"
puts $out "constraints  $::env(RESET_SDC)"
puts $out "stages       [llength $stages]"
puts $out "rst_n paths  [llength $direct]"
if {!$judge_slack} {
    puts $out "slacks       printed, not judged (no reset trees)"
}
puts $out ""
puts $out "gated ports  $held_ports"
puts $out ""
puts $out "Slack in ns of the worst path from a reset synchronizer stage through clear"
puts $out "and preset arcs to an input of each macro port; pins counts the inputs reached."
puts $out "Setup is taken with the gate $gate_name low, and a port whose"
puts $out "enable it holds is marked disabled."
puts $out ""
puts $out [format "%-40s %4s %5s %9s %9s  %s" macro port pins setup hold "worst setup pin"]
foreach key [lsort -dictionary -index 0 [dict keys $rows]] {
    lassign [dict get $rows $key] setup_pins setup_slack setup_end hold_pins hold_slack hold_end
    puts $out [format "%-40s %4s %5s %9s %9s  %s" {*}$key $hold_pins [ns $setup_slack] [ns $hold_slack] $setup_end]
}
set timed [expr {$judge_slack ? "every other reset path met" : "slacks not judged"}]
finish_report $out $::env(RESET_REPORT) $problems \
    "[llength $macros] macros, $held_ports write ports disabled by the gate, $timed, none from rst_n unclocked"
