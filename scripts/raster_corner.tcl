# one corner of the routed chip, as the raster window scripts read it:
# WINDOW_ODB, WINDOW_LIBS (that corner's Liberty files), optionally WINDOW_SPEF
source [file join [file dirname [info script]] calibration.tcl]

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(WINDOW_LIBS) {
    read_liberty $lib
}
read_db $::env(WINDOW_ODB)
set ::clock_tree_built 1
if {[info exists ::env(WINDOW_CORNER)]} {
    set ::env(SIGNOFF_CORNER) $::env(WINDOW_CORNER)
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne ""} {
    if {![file isfile $::env(WINDOW_SPEF)]} {
        puts "FAIL: no extraction at $::env(WINDOW_SPEF)"
        exit 1
    }
    read_spef $::env(WINDOW_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set raster_ports [get_ports {raster_data[*] raster_valid}]
set code_pins [dict create \
    coarse [get_pins {u_core.u_output_link.tap_active*/Q}] \
    fine [get_pins {u_core.u_output_link.fine_tap_active*/Q}]]
if {[llength [dict get $code_pins coarse]] != 5 || [llength [dict get $code_pins fine]] != 1} {
    puts "FAIL: expected five coarse and one fine tap register output,\
        found [llength [dict get $code_pins coarse]] and [llength [dict get $code_pins fine]]"
    exit 1
}

# bit of a code register output; the fine tap is one register without an index
proc code_bit {part pin} {
    if {$part eq "fine"} {
        return 0
    }
    if {![regexp {tap_active\\?\[([0-4])\\?\]} [get_full_name $pin] -> bit]} {
        puts "FAIL: code register output [get_full_name $pin] has no bit index"
        exit 1
    }
    return $bit
}

lassign [calibration_setting] slope offset

# the constraints compute the code of their own count; it must be the one
# that these scripts compute, or the two formulas have drifted apart
proc held_value {part} {
    set value 0
    foreach pin [dict get $::code_pins $part] {
        set bit [code_bit $part $pin]
        set bit_value [sta::pin_case_logic_value $pin]
        if {$bit_value ni {0 1}} {
            puts "FAIL: the constraints hold no value on [get_full_name $pin]"
            exit 1
        }
        set value [expr {$value | ($bit_value << $bit)}]
    }
    return $value
}

if {[info exists ::env(WINDOW_CORNER)]} {
    set count [calibrated_count $::env(SDC_FUNC) $::env(WINDOW_CORNER)]
    lassign [calibration_code $count $slope $offset] - coarse fine
    set held [held_value coarse]/[held_value fine]
    if {$held ne "$coarse/$fine"} {
        puts "FAIL: the constraints hold code $held at count $count, the calibration gives $coarse/$fine"
        exit 1
    }
}

proc set_code {coarse fine} {
    foreach {part value} [list coarse $coarse fine $fine] {
        foreach pin [dict get $::code_pins $part] {
            set_case_analysis [expr {($value >> [code_bit $part $pin]) & 1}] $pin
        }
    }
}

# the code of a replica count with the tie cells' slope and offset,
# {position coarse fine}
proc count_code {count} {
    return [calibration_code $count $::slope $::offset]
}

# worst setup and hold slack to the raster ports at one code, in ns; each
# search frees the paths of the one before, so slacks are read at once.
# Codes already timed are taken from the table.
set timed_codes [dict create]
proc code_slacks {coarse fine} {
    if {[dict exists $::timed_codes $coarse/$fine]} {
        return [dict get $::timed_codes $coarse/$fine]
    }
    set_code $coarse $fine
    set slacks {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -to $::raster_ports -path_delay $side -group_path_count 1] 0]
        if {$path eq ""} {
            puts "FAIL: no raster output path at code $coarse/$fine"
            exit 1
        }
        lappend slacks [expr {[$path slack] * 1e9}]
    }
    dict set ::timed_codes $coarse/$fine $slacks
    return $slacks
}
