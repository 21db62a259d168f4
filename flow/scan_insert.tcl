source flow/load.tcl

set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
read_stage $stage_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# flops before the swap
# a flop that the RTL already takes as a scan cell keeps its master, and the
# chain stitching finds it by its scan pins like every swapped flop
set flops {}
set area_before 0.0
set scan_cells {}
set other_sequential {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        lappend flops [$inst getName]
        set area_before [expr {$area_before + [master_area $master]}]
    } elseif {[regexp {^sg13g2_sdf} $name] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        lappend scan_cells [$inst getName]
    } elseif {[regexp {^sg13g2_(s?df|dl[hl]|sdf)} $name]} {
        lappend other_sequential "[$inst getName] ($name)"
    }
}
if {[llength $other_sequential]} {
    error "registers without a scan twin: [join $other_sequential {, }]"
}

# scan_replace stops on a supply pin that has no scan twin pin, so the flops
# leave the supply nets for the swap and join them again after it
foreach name $flops {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            $iterm disconnect
        }
    }
}

# scan_replace passes over a flop on a dont_touch net, as the raster delay
# line's taps are, so those nets are released for the swap and held again
set held_nets {}
foreach name $flops {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held_nets $net
        }
    }
}
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
scan_replace
source flow/supplies.tcl
foreach net $held_nets {
    $net setDoNotTouch 1
}

# every flop must now be its twin, under its own name and on its own nets,
# and the scan cells of the RTL must be untouched
set area_after 0.0
set wrong {}
foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend wrong "$name is gone"
        continue
    }
    set master [$inst getMaster]
    if {[$master getName] ni [dict values $scan_twins]} {
        lappend wrong "$name is [$master getName]"
    }
    foreach pin {D CLK RESET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            lappend wrong "$name/$pin is not connected"
        }
    }
    set area_after [expr {$area_after + [master_area $master]}]
}
foreach name $scan_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        lappend wrong "scan cell $name is gone or changed"
    }
}
if {[llength $wrong]} {
    error "scan swap failed: [join [lrange $wrong 0 19] {; }]"
}

set handle [open $reports/scan_insert.txt w]
puts $handle [format "flops swapped      %d" [llength $flops]]
puts $handle [format "area before        %.0f um2" $area_before]
puts $handle [format "area after         %.0f um2" $area_after]
puts $handle [format "area added         %.0f um2" [expr {$area_after - $area_before}]]
puts $handle [format "scan cells of RTL  %d %s" [llength $scan_cells] [join $scan_cells { }]]
close $handle

write_db $stage_dir/2_1_scan.odb
