# slope and offset as the calibration's tie cells hold them, {slope offset}
proc calibration_setting {} {
    set setting [dict create slope 0 offset 0]
    foreach {field width} {slope 8 offset 14} {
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
    if {$offset >= 8192} {
        set offset [expr {$offset - 16384}]
    }
    return [list [dict get $setting slope] $offset]
}

# line and replica sizes of the output path
set coarse_taps 32
set fine_taps 2
set replica_cells 240
set sample_first 64

# the count is the index of the first sampled tap still low, so it reads
# sample_first when that tap is low and replica_cells when the last is high
set lowest_count $sample_first
set highest_count $replica_cells

# position in 1/256 of a coarse tap and the code of one replica count,
# {position coarse fine}. The position is rounded to the nearest half step,
# since the fine tap adds about half a coarse step.
proc calibration_code {count slope offset} {
    set position [expr {$slope * $count - $offset}]
    if {$position < 0} {
        return [list $position 0 0]
    }
    if {$position >= 8128} {
        return [list $position [expr {$::coarse_taps - 1}] [expr {$::fine_taps - 1}]]
    }
    set half_steps [expr {($position + 64) >> 7}]
    return [list $position [expr {$half_steps >> 1}] [expr {$half_steps & 1}]]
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
    set count [dict get $table $corner]
    if {![string is integer -strict $count] || $count < $::lowest_count || $count > $::highest_count} {
        puts "FAIL: $sdc gives $corner count $count, outside the replica count's range\
            $::lowest_count to $::highest_count"
        exit 1
    }
    return $count
}
