# floorplan check of a floorplanned or placed wre_chip database
# usage: CHECK_ODB=build/wre_chip/4_place.odb openroad -exit scripts/check_floorplan.tcl

set odb $::env(CHECK_ODB)
if {![file exists $odb]} {
    puts "FAIL: $odb does not exist"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL: $odb holds no design"
    exit 1
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set failures 0
set checks 0
set listed_misses 0

proc fail {text} {
    incr ::failures
    puts "FAIL: $text"
}

# With FLOORPLAN_PENDING_CHECK set, a miss that the pending list gives under
# that check's name, with the item's word in its reason, is printed as a
# failure and counted apart, so that the run goes on past a listed miss.
proc listed_row {item} {
    if {![info exists ::env(FLOORPLAN_PENDING_CHECK)]} {
        return ""
    }
    set handle [open signoff/pending]
    set rows [split [read $handle] "\n"]
    close $handle
    foreach row $rows {
        if {[lindex [split $row] 0] eq $::env(FLOORPLAN_PENDING_CHECK) && [string first $item $row] >= 0} {
            return $row
        }
    }
    return ""
}
proc fail_unless_listed {item text} {
    if {[listed_row $item] ne ""} {
        incr ::listed_misses
        puts "FAIL (listed in signoff/pending as $::env(FLOORPLAN_PENDING_CHECK)): $text"
    } else {
        fail $text
    }
}
proc pass {text} {
    incr ::checks
    puts "ok: $text"
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc contains {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}
proc box {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# does any wire segment of a net lie over a box
proc wire_crosses {wire zone} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                lassign $previous x0 y0
                lassign $point x1 y1
                set segment [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                if {[overlaps $zone $segment]} {
                    return 1
                }
            }
            set previous $point
        }
    }
    return 0
}

# layer and box of a special wire, a via counting on both its metals
proc shapes {sbox} {
    if {![$sbox isVia]} {
        return [list [list [[$sbox getTechLayer] getName] [box $sbox]]]
    }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    return [list [list [[$via getBottomLayer] getName] [box $sbox]] [list [[$via getTopLayer] getName] [box $sbox]]]
}

set core [box [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set die [box [$block getDieArea]]
set site_width 0
set row_height 0
foreach row [$block getRows] {
    set site [$row getSite]
    if {[$site getName] eq "CoreSite"} {
        set site_width [$site getWidth]
        set row_height [$site getHeight]
        break
    }
}
if {!$site_width} {
    fail "no row of CoreSite"
    exit 1
}

# macros: pin side, grid, core, overlap and halo
# every SRAM has its pins on one long edge, and each must face the channel
# or core area that the floorplan plan gives it.
set pin_sides {
    *u_node_memory?u_bank0_lo?u_macro south
    *u_node_memory?u_bank0_hi?u_macro south
    *u_node_memory?u_bank1_lo?u_macro north
    *u_node_memory?u_bank1_hi?u_macro north
    *u_string_memory?u_macro south
    *u_param_memory?u_bank0?u_macro north
    *u_param_memory?u_bank1?u_macro south
    *u_deferred_memory?u_macro north
    *u_output_fifo?u_word0?u_macro north
    *u_output_fifo?u_word1?u_macro north
    *u_output_fifo?u_word2?u_macro south
    *u_output_fifo?u_word3?u_macro south
}
set pin_halo [expr {10 * $dbu}]
set edge_halo [expr {5 * $dbu}]
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blockages [box [$blockage getBBox]]
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach {pattern side} $pin_sides {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "$pattern matches [llength $found] SRAM instances"
        continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    set bbox [box [$inst getBBox]]
    lassign $bbox x0 y0 x1 y1
    set south 0
    set north 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box [$iterm getBBox]] px0 py0 px1 py1
        if {$py0 - $y0 < $dbu} {
            incr south
        } elseif {$y1 - $py1 < $dbu} {
            incr north
        } else {
            fail "$name has pin [[$iterm getMTerm] getName] on neither long edge"
        }
    }
    set actual [expr {$south && !$north ? "south" : ($north && !$south ? "north" : "mixed")}]
    if {$actual ne $side} {
        fail "$name ([$inst getOrient]) has its pins on the $actual edge, the plan wants $side"
    } else {
        pass "$name [$inst getOrient], pins face $side"
    }
    set halo [expr {$side eq "south" ? [list $edge_halo $pin_halo $edge_halo $edge_halo] : [list $edge_halo $edge_halo $edge_halo $pin_halo]}]
    lassign $halo left below right above
    set wanted [list [expr {max($core_x0, $x0 - $left)}] [expr {max($core_y0, $y0 - $below)}] \
        [expr {min($core_x1, $x1 + $right)}] [expr {min($core_y1, $y1 + $above)}]]
    set covered 0
    foreach blockage $blockages {
        if {[contains $blockage $wanted]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "$name has no hard placement blockage over its halo ([um $pin_halo] um on the pin edge, [um $edge_halo] um elsewhere)"
    }
}
foreach inst $macros {
    set name [$inst getName]
    set bbox [box [$inst getBBox]]
    lassign $bbox x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![contains $core $bbox]} {
        fail "$name lies outside the core"
    }
    foreach value $bbox {
        if {$value % $grid} {
            fail "$name is off the manufacturing grid at [um $value]"
            break
        }
    }
    if {($x0 - $core_x0) % $site_width || ($y0 - $core_y0) % $row_height} {
        fail "$name at [um $x0] [um $y0] is off the site and row grid"
    }
    foreach other $macros {
        if {$other ne $inst && [$other getId] > [$inst getId] && [overlaps $bbox [box [$other getBBox]]]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
pass "[llength $macros] blocks checked for core, grid and overlap"

# sensor keep-out
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
    fail "no u_sensor"
} else {
    set keep_out [expr {40 * $dbu}]
    lassign [box [$sensor getBBox]] sx0 sy0 sx1 sy1
    # the floorplan may move the sensor east by up to one 7.2 um routing cell
    # to keep its pins off the cell borders
    if {$sx0 - $core_x0 > $keep_out + round(7.2 * $dbu) + $site_width || $core_y1 - $sy1 > $keep_out + $row_height} {
        fail "u_sensor is not in the north-west corner of the core"
    }
    set zone [list [expr {max($core_x0, $sx0 - $keep_out)}] [expr {max($core_y0, $sy0 - $keep_out)}] \
        [expr {min($core_x1, $sx1 + $keep_out)}] [expr {min($core_y1, $sy1 + $keep_out)}]]
    set covered 0
    foreach blockage $blockages {
        if {[contains $blockage $zone]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no hard placement blockage covers the sensor keep-out"
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isCore] && [overlaps $zone [box [$inst getBBox]]]} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders standard cells lie in the sensor keep-out"
    }
    lassign $zone zx0 zy0 zx1 zy1
    set zone_area [expr {double($zx1 - $zx0) * ($zy1 - $zy0)}]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set blocked 0.0
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[[$shape getTechLayer] getName] ne $layer} {
                continue
            }
            lassign [box $shape] ox0 oy0 ox1 oy1
            set w [expr {min($ox1, $zx1) - max($ox0, $zx0)}]
            set h [expr {min($oy1, $zy1) - max($oy0, $zy0)}]
            if {$w > 0 && $h > 0} {
                set blocked [expr {$blocked + double($w) * $h}]
            }
        }
        # the pin corridors stay open, everything else is blocked
        if {$blocked < 0.9 * $zone_area} {
            fail [format "only %.0f%% of the sensor keep-out is blocked on %s" [expr {100 * $blocked / $zone_area}] $layer]
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            if {![string match *u_sensor* [$net getName]] && [wire_crosses $wire $zone]} {
                set touches 0
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] eq $sensor} {
                        set touches 1
                    }
                }
                if {!$touches} {
                    fail "signal net [$net getName] is routed over the sensor keep-out"
                }
            }
        }
    }
    pass "sensor keep-out [um [expr {$zx1 - $zx0}]] x [um [expr {$zy1 - $zy0}]] um"
}

# sensor supply
# the analog supplies reach the sensor from their own pads only, and no
# shape of theirs meets a shape of the core or pad-ring supplies.
set analog_boxes {}
foreach {net_name pin_name pad_name} {sensor_vdda vdda u_pad_sensor_vdda sensor_vssa vssa u_pad_sensor_vssa} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name"
        continue
    }
    set members {}
    foreach iterm [$net getITerms] {
        lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set expected [lsort [list u_sensor/$pin_name $pad_name/pad IO_BOND_$pad_name/pad]]
    if {[lsort $members] ne $expected} {
        fail "$net_name connects [lsort $members], expected $expected"
    }
    if {[llength [$net getSWires]] == 0} {
        fail "$net_name has no strap"
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            foreach shape [shapes $sbox] {
                lappend analog_boxes [list $net_name {*}$shape]
            }
        }
    }
}
if {$sensor ne "NULL"} {
    foreach iterm [$sensor getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && ($net eq "NULL" || [$net getName] ni {sensor_vdda sensor_vssa})} {
            fail "u_sensor/[[$iterm getMTerm] getName] is not on an analog supply"
        }
    }
}
set region {}
foreach item $analog_boxes {
    lassign [lindex $item 2] x0 y0 x1 y1
    if {$region eq ""} {
        set region [list $x0 $y0 $x1 $y1]
    } else {
        lassign $region rx0 ry0 rx1 ry1
        set region [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
    }
}
set shorts 0
foreach net_name {VDD VSS IOVDD IOVSS sensor_vdda sensor_vssa} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $region eq ""} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![overlaps $region [box $sbox]]} {
                continue
            }
            foreach shape [shapes $sbox] {
                lassign $shape layer rect
                foreach item $analog_boxes {
                    lassign $item analog analog_layer analog_rect
                    if {$analog ne $net_name && $layer eq $analog_layer && [overlaps $rect $analog_rect]} {
                        incr shorts
                        if {$shorts <= 5} {
                            fail "$analog touches $net_name on $layer at [um [lindex $rect 0]] [um [lindex $rect 1]]"
                        }
                    }
                }
            }
        }
    }
}
if {!$shorts && [llength $analog_boxes]} {
    pass "analog straps ([llength $analog_boxes] shapes) touch no other supply"
}

# pads against the pad table
set table $::env(PAD_TABLE)
set handle [open $table]
gets $handle
set rows {}
while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend rows [split $line ,]
    }
}
close $handle
lassign $die die_x0 die_y0 die_x1 die_y1
set ring_inner [expr {320 * $dbu}]
set listed {}
foreach row $rows {
    lassign $row edge position instance signal cell
    lappend listed $instance
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        fail "pad $instance of the pad table is missing"
        continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
        fail "$instance is [[$inst getMaster] getName], the pad table says $cell"
    }
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    switch $edge {
        south {set ok [expr {$y0 < $die_y0 + $ring_inner && $x0 == $ring_inner + round($position * $dbu)}]}
        north {set ok [expr {$y1 > $die_y1 - $ring_inner && $x0 == $ring_inner + round($position * $dbu)}]}
        west {set ok [expr {$x0 < $die_x0 + $ring_inner && $y0 == $ring_inner + round($position * $dbu)}]}
        east {set ok [expr {$x1 > $die_x1 - $ring_inner && $y0 == $ring_inner + round($position * $dbu)}]}
        default {set ok 0}
    }
    if {!$ok} {
        fail "$instance is not at $position on the $edge edge"
    }
    set pin [$inst findITerm pad]
    if {$pin ne "NULL"} {
        set net [$pin getNet]
        set port ""
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                set port [$bterm getName]
            }
            if {$port eq "" && [$net getSigType] in {POWER GROUND}} {
                set port [$net getName]
            }
        }
        if {$port ne $signal} {
            fail "$instance drives port '$port', the pad table says $signal"
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getName] ni $listed} {
        fail "pad [$inst getName] is not in the pad table"
    }
}

# IOPadVdd and IOPadIOVdd break the kit's contact and TopVia2 spacing rules
# where another pad abuts their edge at x = 80 um of the cell, so an I/O
# filler must sit there.
set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads $inst
    }
}
foreach inst $pads {
    if {[[$inst getMaster] getName] ni {sg13g2_IOPadVdd sg13g2_IOPadIOVdd}} {
        continue
    }
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set horizontal [expr {[$inst getOrient] in {R0 MX R180 MY}}]
    foreach other $pads {
        lassign [box [$other getBBox]] ox0 oy0 ox1 oy1
        if {($horizontal && $ox0 == $x1 && $oy0 == $y0) || (!$horizontal && $oy0 == $y1 && $ox0 == $x0)} {
            fail "[$inst getName] abuts [$other getName] without a filler"
        }
    }
}
pass "[llength $rows] pads placed as the pad table gives them"

# supply pins
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$loose} {
    fail "$loose supply pins are not connected"
} else {
    pass "every supply pin is on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
        fail "check_power_grid $net: $result"
    } else {
        pass "check_power_grid $net"
    }
}

# utilization against the plan
# Spare cells take sites like any other cell, so the check counts them. The
# figure without them is printed beside it.
set area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master isCore] || [$master isBlock]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {$area / $core_area}]
set without_spares [format "%.1f%% without the %.0f um2 of spare cells and their ties" \
    [expr {100 * ($area - $spare_area) / $core_area}] [expr {$spare_area / ($dbu * $dbu)}]]
set target $::env(CORE_UTILIZATION)
if {$utilization > $target} {
    fail_unless_listed utilization [format "utilization %.2f%% is above the planned %.0f%% (%s)" \
        [expr {100 * $utilization}] [expr {100 * $target}] $without_spares]
} else {
    pass [format "utilization %.1f%% (planned %.0f%% with growth, %s)" [expr {100 * $utilization}] [expr {100 * $target}] $without_spares]
}

# routing layers
# signals stay on Metal1 to Metal5, the supplies own TopMetal1 and TopMetal2
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set routed 0
set stray 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $allowed} {
            incr stray
            if {$stray <= 10} {
                fail "signal net [$net getName] is routed on [$layer getName]"
            }
            break
        }
    }
}
if {$stray} {
    fail "$stray signal nets leave Metal1 to Metal5"
} else {
    pass "$routed routed signal nets stay on Metal1 to Metal5"
}

puts "$checks checks passed, $failures failed, $listed_misses listed"
if {$failures} {
    exit 1
}
