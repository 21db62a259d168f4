# the 17 raster data columns of a placed or routed database must hold the
# same cells, of the same masters, at the same offsets from their pads
# usage: COLUMNS_ODB=build/wre_chip/6_final.odb openroad -exit scripts/check_columns.tcl

set odb $::env(COLUMNS_ODB)
if {![file exists $odb]} {
    puts "FAIL: $odb does not exist"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set failures 0

proc pad_center {name} {
    set pad [$::block findInst $name]
    if {$pad eq "NULL"} {
        puts "FAIL: no pad $name"
        exit 1
    }
    set box [$pad getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# cell name within its column, master, x from the pad centre, y
proc column {bit} {
    set pad [expr {$bit == 16 ? "u_pad_raster_valid" : "u_pad_raster_data_$bit"}]
    set center [pad_center $pad]
    set cells {}
    set driver [$::block findInst "${pad}_driver"]
    if {$driver eq "NULL"} {
        puts "FAIL: no driver for $pad"
        exit 1
    }
    set test_mux [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    set ddr ""
    foreach inst [$::block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string match "u_core.u_output_link.u_delay_line.g_bit\\\[$bit\\\].*" $name]} {
            set role [string range $name [string length "u_core.u_output_link.u_delay_line.g_bit\[$bit\]."] end]
        } elseif {[string match "u_core.u_output_link.g_ddr\\\[$bit\\\].*" $name]} {
            set role ddr
            set ddr $inst
        } else {
            continue
        }
        lappend cells [list $role {*}[placement $inst $center]]
    }
    lappend cells [list test_mux {*}[placement $test_mux $center]]
    if {$ddr eq ""} {
        puts "FAIL: no DDR mux in column $bit"
        exit 1
    }
    foreach pin {A0 A1} {
        set register [[[[$ddr findITerm $pin] getNet] getFirstOutput] getInst]
        lappend cells [list "half_$pin" {*}[placement $register $center]]
    }
    return [lsort -index 0 $cells]
}

proc placement {inst center} {
    lassign [$inst getLocation] x y
    return [list [[$inst getMaster] getName] [expr {$x - $center}] $y [$inst getOrient]]
}

set reference [column 0]
if {[llength $reference] != 79} {
    puts "FAIL: column 0 holds [llength $reference] cells, expected 79"
    exit 1
}
for {set bit 1} {$bit <= 16} {incr bit} {
    set cells [column $bit]
    if {[llength $cells] != [llength $reference]} {
        puts "FAIL: column $bit holds [llength $cells] cells, column 0 [llength $reference]"
        incr failures
        continue
    }
    # pads stand on an 80 um pitch, off the site grid, so x may differ by
    # less than a site from column to column
    foreach mine $cells theirs $reference {
        lassign $mine role master x y orient
        lassign $theirs other_role other_master other_x other_y other_orient
        if {$role ne $other_role || $master ne $other_master || $y != $other_y || $orient ne $other_orient ||
            abs($x - $other_x) >= $site_width} {
            puts "FAIL: column $bit differs from column 0: {$mine} against {$theirs}"
            incr failures
        }
    }
}
if {$failures} {
    puts "FAIL: $failures differences between the raster data columns"
    exit 1
}
puts "ok: 17 raster data columns of [llength $reference] cells each, alike in masters, offsets and orientation"
