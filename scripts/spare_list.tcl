read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock port behind a register, through the tree's buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    set inversions 0
    while {1} {
        set source [driver $net]
        if {$source eq ""} {
            error "clock net [$net getName] of [$inst getName] has no driver"
        }
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {$master eq "sg13g2_IOPadIn"} {
            set port [lindex [[[$cell findITerm pad] getNet] getBTerms] 0]
            if {$inversions % 2} {
                error "[$inst getName] is clocked on the falling edge of [$port getName]"
            }
            return [$port getName]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$cell findITerm A] getNet]
            incr inversions
        } else {
            error "clock of [$inst getName] passes through [$cell getName] ($master)"
        }
    }
}

# A spare is free while every input but the clock comes from a tie cell and
# its output drives nothing.
proc spare_state {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return used
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            if {$net eq "NULL"} {
                return open
            }
            set source [driver $net]
            if {$source eq "" || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
                return used
            }
        }
    }
    return free
}

set rows {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* $master]} {
        continue
    }
    lassign [$inst getLocation] x y
    set clock [expr {[$inst findITerm CLK] eq "NULL" ? "" : [clock_port $inst]}]
    lappend rows [format "%s,%s,%.2f,%.2f,%s,%s,%s" [$inst getName] $master \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $clock [spare_state $inst]]
}
set rows [lsort -dictionary $rows]
if {![llength $rows]} {
    error "no spare cells in $::env(SPARE_ODB)"
}
set header "instance,master,x_um,y_um,orient,clock,state"

# write the list
if {[info exists ::env(SPARE_OUT)]} {
    set handle [open $::env(SPARE_OUT) w]
    puts $handle $header
    puts $handle [join $rows \n]
    close $handle
    puts "spares: [llength $rows] written to $::env(SPARE_OUT)"
    exit
}

# or check a list against the database
set handle [open $::env(SPARE_LIST)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set problems {}
if {[lindex $lines 0] ne $header} {
    lappend problems "header is '[lindex $lines 0]'"
}
set listed [lrange $lines 1 end]
foreach line $listed {
    if {[llength [split $line ,]] != 7} {
        lappend problems "unreadable line '$line'"
    } elseif {$line ni $rows} {
        lappend problems "not in the database: $line"
    }
}
foreach row $rows {
    if {$row ni $listed} {
        lappend problems "not in the list: $row"
    }
}
set free [llength [lsearch -all -glob $rows *,free]]
foreach problem $problems {
    puts $problem
}
puts "spares: [llength $rows] in the database ($free free), [llength $listed] listed, [llength $problems] differences"
if {[llength $problems]} {
    error "spare list $::env(SPARE_LIST) does not match $::env(SPARE_ODB)"
}
