# spare cells
# The other clocks' spare registers stand in one group among their own
# registers, so that their small trees are not spread over the core.
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_clusters 28
set spare_gates {
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1
    sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_4
}
set spare_flop sg13g2_sdfrbpq_1
set spare_core_flops 2
set spare_domain_flops 4
set spare_tie_loads 8

# obstacles
# A cluster keeps 40 um from macros, placement blockages and the twelve
# rows of raster output columns and replica, fixed before global placement.
set spare_clearance [expr {40 * $spare_dbu}]
set spare_half [expr {30 * $spare_dbu}]
set spare_obstacles {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_core [$spare_block getCoreArea]
set strip {}
foreach pad [$spare_block getInsts] {
    if {[[$pad getMaster] getName] ne "sg13g2_IOPadOut30mA"} {
        continue
    }
    set box [$pad getBBox]
    if {$strip eq ""} {
        set strip [list [$box xMin] [$box xMax]]
    } else {
        set strip [list [expr {min([lindex $strip 0], [$box xMin])}] [expr {max([lindex $strip 1], [$box xMax])}]]
    }
}
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
lappend spare_obstacles [list [lindex $strip 0] [$spare_core yMin] [lindex $strip 1] [expr {[$spare_core yMin] + 12 * $row_height}]]

# candidate centres on a 20 um grid
set spare_candidates {}
set step [expr {20 * $spare_dbu}]
for {set x [expr {[$spare_core xMin] + $spare_half}]} {$x <= [$spare_core xMax] - $spare_half} {incr x $step} {
    for {set y [expr {[$spare_core yMin] + $spare_half}]} {$y <= [$spare_core yMax] - $spare_half} {incr y $step} {
        set free 1
        foreach box $spare_obstacles {
            lassign $box x0 y0 x1 y1
            set reach [expr {$spare_half + $spare_clearance}]
            if {$x + $reach > $x0 && $x - $reach < $x1 && $y + $reach > $y0 && $y - $reach < $y1} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend spare_candidates [list $x $y]
        }
    }
}

# A spare cell serves only near logic, and a spare register far from other
# registers would stretch the clock tree, so a candidate goes when placed
# cells fill less than 40% of the 100 um square around it.
set spare_density 0.40
set bin [expr {20 * $spare_dbu}]
array set bin_area {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set key [expr {($x - [$spare_core xMin]) / $bin}],[expr {($y - [$spare_core yMin]) / $bin}]
    if {![info exists bin_area($key)]} {
        set bin_area($key) 0.0
    }
    set bin_area($key) [expr {$bin_area($key) + double([$master getWidth]) * [$master getHeight]}]
}
set window [expr {100 * $spare_dbu}]
set spare_candidates [lmap point $spare_candidates {
    lassign $point x y
    set area 0.0
    for {set column [expr {($x - $window / 2 - [$spare_core xMin]) / $bin}]} {$column < ($x + $window / 2 - [$spare_core xMin]) / $bin} {incr column} {
        for {set row [expr {($y - $window / 2 - [$spare_core yMin]) / $bin}]} {$row < ($y + $window / 2 - [$spare_core yMin]) / $bin} {incr row} {
            if {[info exists bin_area($column,$row)]} {
                set area [expr {$area + $bin_area($column,$row)}]
            }
        }
    }
    expr {$area >= $spare_density * $window * $window ? $point : [continue]}
}]
if {[llength $spare_candidates] < $spare_clusters} {
    error "spares: [llength $spare_candidates] candidate places for $spare_clusters clusters"
}

# Farthest-point picking from the core's centre spreads the clusters evenly
# over the logic, whatever shape the macros leave it.
proc spare_distance {point others} {
    lassign $point x y
    set nearest Inf
    foreach other $others {
        lassign $other other_x other_y
        set nearest [expr {min($nearest, hypot(double($x - $other_x), double($y - $other_y)))}]
    }
    return $nearest
}
set centre [list [expr {([$spare_core xMin] + [$spare_core xMax]) / 2}] [expr {([$spare_core yMin] + [$spare_core yMax]) / 2}]]
set first [lindex [lsort -real -index 1 [lmap point $spare_candidates {list $point [spare_distance $point [list $centre]]}]] 0 0]
set spare_centres [list $first]
while {[llength $spare_centres] < $spare_clusters} {
    set farthest ""
    set farthest_distance -1
    foreach point $spare_candidates {
        set distance [spare_distance $point $spare_centres]
        if {$distance > $farthest_distance} {
            set farthest $point
            set farthest_distance $distance
        }
    }
    lappend spare_centres $farthest
}

# cells in rows of up to 40 um, left to right from the centre's row, on the
# site grid; the detailed placer moves them clear of their neighbours
proc spare_place {insts centre} {
    global spare_block spare_dbu
    set core [$spare_block getCoreArea]
    set site [[lindex [$spare_block getRows] 0] getSite]
    set site_width [$site getWidth]
    set height [$site getHeight]
    lassign $centre centre_x centre_y
    set left [expr {$centre_x - 20 * $spare_dbu}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($centre_y - [$core yMin]) / $height) * $height}]
    set x $left
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $left + 40 * $spare_dbu} {
            set x $left
            incr y $height
        }
        set orient R0
        foreach row [$spare_block getRows] {
            if {[lindex [$row getOrigin] 1] == $y} {
                set orient [$row getOrient]
                break
            }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
    }
}

# inputs of a group go to its own tie cells, eight loads a cell as the
# kit's fanout limit asks
proc spare_tie {name pins master} {
    global spare_block spare_tie_loads
    set ties {}
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_loads} {
        set tie [odb::dbInst_create $spare_block [[ord::get_db] findMaster $master] "${name}_[llength $ties]"]
        set net [odb::dbNet_create $spare_block "${name}_[llength $ties]_net"]
        [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        lappend ties $tie
    }
    return $ties
}

# Registers keep their clock and are not do-not-touch, because the tree
# builder stops on a do-not-touch sink. Their reset is tied inactive, so the
# reset trees are left as they are.
proc spare_group {name masters clock_net} {
    global spare_block
    set insts {}
    set low {}
    set high {}
    set index 0
    foreach master $masters {
        set inst [odb::dbInst_create $spare_block [[ord::get_db] findMaster $master] "${name}_$index"]
        incr index
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            switch [[$iterm getMTerm] getName] {
                CLK {
                    $iterm connect $clock_net
                }
                RESET_B {
                    lappend high $iterm
                }
                default {
                    lappend low $iterm
                }
            }
        }
        lappend insts $inst
    }
    set ties [spare_tie ${name}_tielo $low sg13g2_tielo]
    if {[llength $high]} {
        lappend ties {*}[spare_tie ${name}_tiehi $high sg13g2_tiehi]
    }
    foreach inst $insts {
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    return [concat $insts $ties]
}

# root nets of the clocks, the pads' core-side outputs
proc spare_clock_net {port} {
    global spare_block
    foreach iterm [[[$spare_block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
            return [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
    error "spares: no input pad on $port"
}

# core clusters
set core_net [spare_clock_net core_clk]
set masters [concat $spare_gates [lrepeat $spare_core_flops $spare_flop]]
set index 0
foreach centre $spare_centres {
    spare_place [spare_group spare_c$index $masters $core_net] $centre
    incr index
}

# other domains, at the middle of their registers
set taken $spare_centres
foreach port {out_clk host_clk spi_sclk} {
    set net [spare_clock_net $port]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "spares: no registers on $port"
    }
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set free [lmap point $spare_candidates {expr {[spare_distance $point $taken] >= 60 * $spare_dbu ? $point : [continue]}}]
    set centre [lindex [lsort -real -index 1 [lmap point $free {list $point [spare_distance $point [list $middle]]}]] 0 0]
    spare_place [spare_group spare_$port [lrepeat $spare_domain_flops $spare_flop] $net] $centre
    lappend taken $centre
}

set spare_cells 0
set spare_area 0.0
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] && ![string match sg13g2_tie* [$master getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($spare_dbu * $spare_dbu)}]
    }
}
set spread [tcl::mathfunc::max {*}[lmap point $spare_candidates {spare_distance $point $spare_centres}]]
puts [format "spares: %d cells in %d clusters and 3 domain groups, %.0f um2 without their tie cells" \
    $spare_cells $spare_clusters $spare_area]
puts [format "spares: %d candidate places, none more than %.0f um from a cluster" \
    [llength $spare_candidates] [expr {$spread / $spare_dbu}]]
