# slope and offset as the calibration's tie cells hold them, {slope offset}
proc calibration_setting {} {
    set setting [dict create slope 0 offset 0]
    foreach {field width} {slope 6 offset 12} {
        set ties [get_cells -quiet u_core.u_output_link.u_calibration_setting.g_${field}*]
        if {[llength $ties] != $width} {
            puts "FAIL: expected $width $field tie cells, found [llength $ties]"
            exit 1
        }
        foreach tie $ties {
            if {![regexp {g_[a-z]+\\?\[([0-9]+)\\?\]} [get_full_name $tie] -> bit]} {
                puts "FAIL: tie cell [get_full_name $tie] has no bit index"
                exit 1
            }
            switch -- [get_property $tie ref_name] {
                sg13g2_tiehi { dict set setting $field [expr {[dict get $setting $field] | (1 << $bit)}] }
                sg13g2_tielo {}
                default {
                    puts "FAIL: [get_full_name $tie] is a [get_property $tie ref_name], not a tie cell"
                    exit 1
                }
            }
        }
    }
    set offset [dict get $setting offset]
    if {$offset >= 2048} {
        set offset [expr {$offset - 4096}]
    }
    return [list [dict get $setting slope] $offset]
}

# the RTL's fine steps to a coarse step, times 16; the window and budget
# checks stop where the constraints hold another code than this gives
set fine_ratio 96

# position in 1/256 of a coarse tap and the code of one replica count,
# {position coarse fine}
proc calibration_code {count slope offset} {
    set position [expr {$slope * $count - $offset}]
    if {$position < 0} {
        return [list $position 0 0]
    }
    if {$position >= 4096} {
        return [list $position 15 7]
    }
    return [list $position [expr {$position >> 8}] [expr {(($position & 255) * $::fine_ratio + 2048) >> 12}]]
}

# the replica count that the constraints give one corner
proc calibrated_count {sdc corner} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set calibrated_counts \{(.*)\}$} $text -> table] ||
        ![dict exists $table $corner]} {
        puts "FAIL: no calibrated count for $corner in $sdc"
        exit 1
    }
    return [dict get $table $corner]
}
