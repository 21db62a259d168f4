source flow/load.tcl

set base $::env(ECO_BASE)
set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
read_db $base/6_final.odb
source $::env(ECO_PATCH)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets and cells that the flow keeps from repairs lose the mark while a pin
# moves, and get it back at the end of the stage
set held [dict create]
proc release {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        dict set ::held $object 1
    }
}
proc connect_pin {iterm net} {
    release [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        release $old
        dict set ::touched_nets [$old getName] 1
        $iterm disconnect
    }
    release $net
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
}

# start state
set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_place [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set touched_nets [dict create]

# cells without loads before the patch, such as the buffers of unused SRAM
# outputs, are not the patch's to remove
proc is_load {iterm} {
    return [expr {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]}]
}
proc dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[is_load $other]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}
set dead_at_start [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [dead $inst]} {
        dict set dead_at_start [$inst getName] 1
    }
}
puts "eco patch: [dict size $dead_at_start] cells had no loads before the patch"

# references to the database's nets, resolved before any pin moves
set new_nets [dict create]
foreach name $patch_new_nets {
    dict set new_nets $name [odb::dbNet_create $block [db_name $name]]
}
proc resolve {reference} {
    lassign $reference kind where
    switch $kind {
        net {
            return [dict get $::new_nets $where]
        }
        port {
            set bterm [$::block findBTerm $where]
            if {$bterm eq "NULL"} {
                error "eco: no port $where"
            }
            return [$bterm getNet]
        }
        pin {
            set slash [string last / $where]
            set iterm [find_iterm [find_inst [string range $where 0 $slash-1]] [string range $where $slash+1 end]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco1_open_[llength [dict keys $::new_nets]]"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "eco: reference $reference"
}

set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set connections {}
set added {}
set added_names {}
dict for {name spec} $patch_cells {
    lappend added_names [db_name $name]
    lassign $spec master pins
    if {[dict exists $scan_twins $master]} {
        set master [dict get $scan_twins $master]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: could not create $name ($master)"
    }
    lappend added $inst
    dict for {pin reference} $pins {
        lappend connections [list [find_iterm $inst $pin] [resolve $reference]]
    }
}
foreach item $patch_reconnect {
    lassign $item name pin reference
    lappend connections [list [find_iterm [find_inst $name] $pin] [resolve $reference]]
}
foreach item $connections {
    connect_pin {*}$item
}
puts "eco patch: [llength $added] cells added, [llength $patch_reconnect] pins reconnected"

# sample registers now clocked on the rising edge take the new netlist's names
set reclocked {}
foreach item $patch_reclocked {
    lassign $item old_name pin new_name
    set inst [find_inst $old_name]
    $inst rename [db_name $new_name]
    lappend reclocked $inst
}
puts "eco patch: [llength $reclocked] registers reclocked"

# dead logic
# A gate, buffer or tie whose outputs reach no cell input and no port is
# removed, repeatedly, with its nets; antenna diodes do not count as loads.
proc sequential {inst} {
    return [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [[$inst getMaster] getName]]
}
set removed {}
set removed_masters [dict create]
proc sweep {} {
    while {1} {
        set found {}
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE" || [sequential $inst] || [dict exists $::dead_at_start [$inst getName]]} {
                continue
            }
            if {[dead $inst]} {
                lappend found $inst
            }
        }
        if {![llength $found]} {
            return
        }
        foreach inst $found {
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend nets $net
                }
            }
            forget $inst
            foreach net $nets {
                dict set ::touched_nets [$net getName] 1
                set loads 0
                foreach iterm [$net getITerms] {
                    if {[is_load $iterm]} {
                        incr loads
                    }
                }
                if {$loads || [llength [$net getBTerms]]} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                        forget [$iterm getInst]
                    }
                }
                if {![llength [$net getITerms]]} {
                    dict unset ::touched_nets [$net getName]
                    odb::dbNet_destroy $net
                }
            }
        }
    }
}
proc forget {inst} {
    release $inst
    foreach iterm [$inst getITerms] {
        release [$iterm getNet]
    }
    lappend ::removed [$inst getName]
    dict incr ::removed_masters [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
}
sweep
puts "eco patch: [llength $removed] dead cells removed ($removed_masters)"
set added [lmap name $added_names {expr {[$block findInst $name] ne "NULL" ? [$block findInst $name] : [continue]}}]
puts "eco patch: [expr {[llength $added_names] - [llength $added]}] added cells had no loads"

# rows
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_bottom [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
    set row_bottom [expr {min($row_bottom, [[$row getBBox] yMin])}]
}

# occupied spans of one row, from every placed cell but the ones to place
proc row_spans {level skip} {
    set y [expr {$::row_bottom + $level * $::row_height}]
    set spans {}
    foreach inst [$::block getInsts] {
        if {[dict exists $skip $inst] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < $y + $::row_height && [$box yMax] > $y} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    return $spans
}

# first free stretch of a row for the width, nearest x, within reach
proc free_x {level x width skip reach} {
    set spans [row_spans $level $skip]
    set x [expr {$::row_x + (($x - $::row_x) / $::site_width) * $::site_width}]
    for {set step 0} {$step * $::site_width <= $reach} {incr step} {
        foreach candidate [list [expr {$x + $step * $::site_width}] [expr {$x - $step * $::site_width}]] {
            set clear 1
            foreach span $spans {
                if {[lindex $span 0] < $candidate + $width && [lindex $span 1] > $candidate} {
                    set clear 0
                    break
                }
            }
            if {$clear && [row_at $level $candidate $width] ne ""} {
                return $candidate
            }
        }
    }
    return ""
}

proc row_at {level x width} {
    set y [expr {$::row_bottom + $level * $::row_height}]
    foreach row $::rows {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
            return $row
        }
    }
    return ""
}

proc place_run {level x cells {status FIRM}} {
    set row [row_at $level $x [row_width $cells]]
    if {$row eq ""} {
        error "eco: no row at level $level holds [llength $cells] cells from $x"
    }
    set y [expr {$::row_bottom + $level * $::row_height}]
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}

proc row_width {cells} {
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    return $width
}

set row_x [[[lindex $rows 0] getBBox] xMin]
foreach row $rows {
    set row_x [expr {min($row_x, [[$row getBBox] xMin])}]
}

# fine lines
# Each column's fine line goes in line order into the lowest row above the
# column's four rows that is free for its width at the pad's centre.
set driver_y [lindex [[find_inst u_pad_raster_valid_driver] getLocation] 1]
set first_level [expr {($driver_y - $row_bottom) / $row_height + 4}]
set fine_cells 0
for {set bit 0} {$bit <= 17} {incr bit} {
    if {$bit == 17} {
        set pad u_pad_raster_clk
        set line [list [find_inst u_core.u_output_link.u_delay_line.u_clock_fine_group] \
            [find_inst u_core.u_output_link.u_delay_line.u_clock_fine_select]]
    } else {
        set pad [expr {$bit == 16 ? "u_pad_raster_valid" : "u_pad_raster_data_$bit"}]
        set prefix "u_core.u_output_link.u_delay_line.g_bit\[$bit\]"
        set line [list [find_inst $prefix.u_fine_group]]
        for {set position 1} {$position < 8} {incr position} {
            lappend line [find_inst "$prefix.g_fine_cell\[$position\].u_cell"]
        }
        lappend line [find_inst $prefix.u_fine_select]
    }
    set box [[find_inst $pad] getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set width [row_width $line]
    set skip [dict create]
    foreach inst $line {
        dict set skip $inst 1
    }
    set placed 0
    for {set level $first_level} {$level < $first_level + 6 && !$placed} {incr level} {
        set x [free_x $level [expr {$center - $width / 2}] $width $skip [expr {30 * $dbu}]]
        if {$x ne ""} {
            place_run $level $x $line
            set placed 1
        }
    }
    if {!$placed} {
        error "eco: no free row above $pad for its fine line"
    }
    incr fine_cells [llength $line]
}
puts "eco place: $fine_cells fine line cells fixed above 18 pads"

# replica
# The 96 delay cells lie in one row of the strip centred among the columns,
# above the fine lines, with each sample register beside its tap in the two
# rows below and the two above, four registers for each 16.8 um. The
# legalizer may shift them along their rows.
set replica {}
for {set position 0} {$position < 96} {incr position} {
    set group [expr {$position == 0 ? "g_first" : "g_next"}]
    lappend replica [find_inst "u_core.u_output_link.u_delay_line.g_replica\[$position\].$group.u_cell"]
}
set samples {}
for {set position 0} {$position < 96} {incr position} {
    lappend samples [find_inst "u_core.u_output_link.replica_sample\[$position\]\$_DFF_PN0_"]
}
set launch [find_inst {u_core.u_output_link.replica_launch$_DFF_PN0_}]
set left_box [[find_inst u_pad_raster_valid] getBBox]
set right_box [[find_inst u_pad_raster_data_15] getBBox]
set strip_center [expr {([$left_box xMin] + [$right_box xMax]) / 2}]
set replica_level [expr {$first_level + 8}]
set replica_width [row_width $replica]
set replica_x [expr {$row_x + (($strip_center - $replica_width / 2 - $row_x) / $site_width) * $site_width}]
place_run $replica_level $replica_x $replica PLACED
set sample_width [[[lindex $samples 0] getMaster] getWidth]
set sample_levels [list [expr {$replica_level - 2}] [expr {$replica_level - 1}] [expr {$replica_level + 1}] [expr {$replica_level + 2}]]
for {set position 0} {$position < 96} {incr position} {
    set level [lindex $sample_levels [expr {$position % 4}]]
    set x [expr {$replica_x + ($position / 4) * $sample_width}]
    place_run $level $x [list [lindex $samples $position]] PLACED
}
place_run $replica_level [expr {$replica_x - $sample_width - 4 * $site_width}] [list $launch] PLACED
puts "eco place: replica of 96 cells at level $replica_level from x [expr {$replica_x / double($dbu)}] um"

# calibration logic and the other new cells
# Each goes to the middle of the cells that it connects to, nets of the
# clock, reset and scan enable aside, over a few passes so that chains of new
# gates settle between their ends; the legalizer then finds free sites.
set fixed_new [dict create]
foreach inst [concat $replica $samples [list $launch]] {
    dict set fixed_new $inst 1
}
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
                lappend points [location $cell]
            }
        }
    }
    return $points
}
# Macros that face each other across a channel narrower than 80 um form one
# keep-out with the channel. A new cell whose spot falls in one goes to the
# keep-out's nearest edge, on the side nearest its cells: in eco11, 221 new
# cells sat in the channel between the output FIFO's SRAMs, whose wires can
# leave only by its ends. Their nets came out up to seven times their span
# (eco1_net_880: 407 fF over 0.32 mm, 5.9 ns slew), and the router pushed
# release 1.1's clock net there (clknet_6_32_0_core_clk_core_regs, 159 to
# 353 fF), whose registers then missed hold by 0.133 ns.
set channel_limit [expr {80 * $dbu}]
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc facing {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    return [expr {($gap_x < $::channel_limit && $gap_y < 0) || ($gap_y < $::channel_limit && $gap_x < 0)
        || ($gap_x < $::channel_limit && $gap_y < $::channel_limit)}]
}
set merged 1
while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $keep_outs] && !$merged} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $keep_outs]} {incr j} {
            set a [lindex $keep_outs $i]
            set b [lindex $keep_outs $j]
            if {[facing $a $b]} {
                set box [list [expr {min([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
                    [expr {max([lindex $a 2], [lindex $b 2])}] [expr {max([lindex $a 3], [lindex $b 3])}]]
                set keep_outs [lreplace [lreplace $keep_outs $j $j] $i $i $box]
                set merged 1
                break
            }
        }
    }
}
set core [$block getCoreArea]
proc inside_keep_out {x y} {
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return ""
}
proc out_of_keep_outs {x y points} {
    set box [inside_keep_out $x $y]
    if {$box eq ""} {
        return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set margin [expr {2 * $::row_height}]
    set best ""
    foreach candidate [list [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]] \
            [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y]] {
        lassign $candidate cx cy
        if {$cx <= [$::core xMin] || $cx >= [$::core xMax] || $cy <= [$::core yMin] || $cy >= [$::core yMax]
                || [inside_keep_out $cx $cy] ne ""} {
            continue
        }
        set cost 0
        foreach point $points {
            set cost [expr {$cost + abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $cx $cy]
        }
    }
    if {$best eq ""} {
        return [list $x $y]
    }
    return [lrange $best 1 2]
}
puts "eco place: [llength $keep_outs] macro keep-outs"

set floating [lmap inst $added {expr {[dict exists $fixed_new $inst] || [$inst getPlacementStatus] eq "FIRM" ? [continue] : $inst}}]
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $floating {
        set points [neighbours $inst]
        if {![llength $points]} {
            continue
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        lassign [out_of_keep_outs $x $y $points] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
set unplaced [lmap inst $floating {expr {[$inst getPlacementStatus] eq "NONE" ? [$inst getName] : [continue]}}]
if {[llength $unplaced]} {
    error "eco place: no neighbour placed for [join $unplaced {, }]"
}

# clock
# The replica's launch, sample and sampled registers get thirteen leaves of
# at most eight under two trunk buffers on the out_clk tree. The samples'
# falling-edge leaves go with the dead logic at the end of the stage.
set buffer [$db findMaster sg13g2_buf_8]
set sampled [find_inst {u_core.u_output_link.replica_sampled$_DFF_PN0_}]
place_run $replica_level [expr {$replica_x - 2 * $sample_width - 8 * $site_width}] [list $sampled] PLACED
set replica_flops [concat [list $launch] $samples [list $sampled]]
dict set fixed_new $sampled 1

# The trunks hang one level above the column register's leaf, where the
# leaves' own parents hang, so that the replica's registers are clocked with
# the others: one level lower they came 1.7 ns late at the slow corner, and
# paths into them missed hold (eco9).
set column_register [find_inst {u_core.u_output_link.fall_hold[8]$_DFF_PN0_}]
set column_leaf [[[[find_iterm $column_register CLK] getNet] getFirstOutput] getInst]
set leaf_parent [[[[find_iterm $column_leaf A] getNet] getFirstOutput] getInst]
set trunk_net [[find_iterm $leaf_parent A] getNet]
set leaves {}
set clock_cells {}
for {set first 0} {$first < [llength $replica_flops]} {incr first 8} {
    set group [lrange $replica_flops $first [expr {$first + 7}]]
    set index [llength $leaves]
    set leaf [odb::dbInst_create $block $buffer "replica_clock_leaf_$index"]
    set net [odb::dbNet_create $block "replica_clock_leaf_${index}_x"]
    $net setSigType CLOCK
    [find_iterm $leaf X] connect $net
    set xs {}
    set ys {}
    foreach flop $group {
        connect_pin [find_iterm $flop CLK] $net
        lassign [location $flop] x y
        lappend xs $x
        lappend ys $y
    }
    $leaf setLocation [expr {round([tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0)}] \
        [expr {$row_bottom + ($replica_level + 3) * $row_height}]
    $leaf setPlacementStatus PLACED
    lappend leaves $leaf
    lappend clock_cells $leaf
    dict set touched_nets [$net getName] 1
}
set half [expr {([llength $leaves] + 1) / 2}]
foreach part [list [lrange $leaves 0 $half-1] [lrange $leaves $half end]] index {0 1} {
    set trunk [odb::dbInst_create $block $buffer "replica_clock_trunk_$index"]
    set net [odb::dbNet_create $block "replica_clock_trunk_${index}_x"]
    $net setSigType CLOCK
    [find_iterm $trunk X] connect $net
    connect_pin [find_iterm $trunk A] $trunk_net
    set xs [lmap leaf $part {lindex [location $leaf] 0}]
    foreach leaf $part {
        [find_iterm $leaf A] connect $net
    }
    $trunk setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
        [expr {$row_bottom + ($replica_level + 4) * $row_height}]
    $trunk setPlacementStatus PLACED
    lappend clock_cells $trunk
    dict set touched_nets [$net getName] 1
}
dict set touched_nets [$trunk_net getName] 1
puts "eco clock: [llength $leaves] replica leaves under 2 trunks on [$trunk_net getName]"

# the other new registers join the nearest leaf of their clock and edge
# with room, found from the register of the same name and another index
proc sibling {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(.*)\[([0-9]+)\](\$.*)$} $name -> stem index suffix]} {
        error "eco: no sibling register for $name"
    }
    # the fine code registers sit with the coarse ones
    set stems [list $stem [string map {fine_tap_active tap_active} $stem]]
    foreach stem $stems {
        for {set other 0} {$other < 16} {incr other} {
            set found [$::block findInst [db_name "$stem\[$other\]$suffix"]]
            if {$found ne "NULL" && [dict exists $::start_place [$found getName]]} {
                return $found
            }
        }
    }
    error "eco: no sibling register for $name"
}
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
# nets of the same signal as a register pin's net: each load net of the
# buffers that it drives, down to the leaves
proc same_signal {net} {
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                set next [[$cell findITerm X] getNet]
                if {$next ne "NULL" && $next ni $nets} {
                    lappend nets $next
                    lappend queue $next
                }
            }
        }
    }
    return $nets
}
# the root of a buffered net, up through buffers
proc signal_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
proc nearest_with_room {inst nets limit} {
    lassign [location $inst] x y
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[sinks $net] >= $limit} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [location [$driver getInst]] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no net with room for [$inst getName]"
    }
    return $best
}
set joined 0
set moved_to_leaf 0
foreach inst $added {
    if {![sequential $inst] || [dict exists $fixed_new $inst]} {
        continue
    }
    set twin [sibling $inst]
    set leaf_nets [same_signal [signal_root [[find_iterm $twin CLK] getNet]]]
    set leaf_nets [lmap net $leaf_nets {expr {[[$net getFirstOutput] getInst] ne "NULL" && [sinks $net] > 0 ? $net : [continue]}}]
    set net [nearest_with_room $inst $leaf_nets 8]
    connect_pin [find_iterm $inst CLK] $net
    # a register far from the leaf moves beside it, since a long leaf wire
    # breaks the clock slew limit and the data has the period to spare
    lassign [location [[$net getFirstOutput] getInst]] leaf_x leaf_y
    lassign [location $inst] x y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > 40 * $dbu} {
        $inst setLocation $leaf_x $leaf_y
        incr moved_to_leaf
    }
    incr joined
}
puts "eco clock: $joined registers joined leaves with room, $moved_to_leaf of them moved beside their leaf"

# reset and scan enable
# A new register's reset and scan enable come from the nearest net with
# room of the tree that serves the register of the same name.
foreach inst $added {
    if {![sequential $inst]} {
        continue
    }
    set twin [expr {[dict exists $fixed_new $inst] ? [find_inst {u_core.u_output_link.tap_active[0]$_DFFE_PN0P_}] : [sibling $inst]}]
    foreach pin {RESET_B SCE} {
        set iterm [find_iterm $inst $pin]
        set nets [same_signal [signal_root [[find_iterm $twin $pin] getNet]]]
        if {$pin eq "RESET_B" && [$iterm getNet] ne "NULL"} {
            set wanted [signal_root [$iterm getNet]]
            if {$wanted ne [signal_root [[find_iterm $twin $pin] getNet]]} {
                set nets [same_signal $wanted]
            }
        }
        connect_pin $iterm [nearest_with_room $inst $nets 8]
    }
}

# scan
# The new out_clk registers run after the last old replica sample in its
# chain, ordered by place with each synchronizer first stage ahead of the
# flop that it feeds, and the new core_clk registers after their sibling.
set chains_file [open $base/reports/scan_chains.txt]
set chain_lines [split [string trim [read $chains_file]] \n]
close $chains_file
set chain_of [dict create]
set order [dict create]
foreach line $chain_lines {
    if {[regexp {^(\d+) (\d+) (\S+) (.+)$} $line -> chain position edge name]} {
        dict set chain_of $name $chain
        dict lappend order $chain [list $name $edge]
    }
}
proc chain_insert {after run} {
    set previous [[find_iterm [find_inst $after] Q] getNet]
    set next ""
    foreach net [same_signal $previous] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next $iterm
            }
        }
    }
    if {$next eq ""} {
        error "eco scan: no scan input follows $after"
    }
    foreach inst $run {
        connect_pin [find_iterm $inst SCD] $previous
        set previous [[find_iterm $inst Q] getNet]
    }
    connect_pin $next $previous
}
set out_run [lrange $samples 64 end]
set core_runs [dict create]
set synchronizer [dict create]
foreach inst $added {
    if {![sequential $inst] || [lsearch -exact $samples $inst] >= 0} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $fixed_new $inst]} {
        lappend out_run $inst
        continue
    }
    set twin [string map {\\ ""} [[sibling $inst] getName]]
    set chain [dict get $chain_of $twin]
    if {$chain == 6} {
        if {[regexp {\.meta\[} $name]} {
            continue
        }
        lappend out_run $inst
    } else {
        dict lappend core_runs $twin $inst
    }
}
# first stages ahead of their second
set ordered {}
foreach inst $out_run {
    set driver [[[find_iterm $inst D] getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {\.meta\\?\[} [[$driver getInst] getName]] && [lsearch -exact $added [$driver getInst]] >= 0} {
        lappend ordered [$driver getInst]
    }
    lappend ordered $inst
}
# The launch register, which release 1.1 had chained to a register 0.8 mm
# away, gets the sampled register beside it as its scan successor, so that
# its output drives only the replica's first cell and that register. The
# long scan hop made its net 180 to 214 fF, routed differently in each
# build, and moved the replica's counts by one between eco12 and eco12b
# (27 and 70 to 28 and 71).
if {[lsearch -exact $ordered $sampled] < 0} {
    error "eco scan: the replica's sampled register is not in the out_clk run"
}
set ordered [lsearch -all -inline -exact -not $ordered $sampled]
set last_sample [lindex [lmap item [dict get $order 6] {expr {[string match *replica_sample* [lindex $item 0]] ? [lindex $item 0] : [continue]}}] end]
foreach item $patch_reclocked {
    if {[lindex $item 0] eq $last_sample} {
        set last_sample [lindex $item 2]
    }
}
chain_insert $last_sample $ordered
set scan_added [llength $ordered]
dict for {twin run} $core_runs {
    chain_insert $twin $run
    incr scan_added [llength $run]
}
set launch_name [string map {\\ ""} [$launch getName]]
chain_insert $launch_name [list $sampled]
incr scan_added
puts "eco scan: $scan_added registers stitched"

# the chain list for the scan shift check, in the stitch stage's format
set renamed [dict create]
foreach item $patch_reclocked {
    dict set renamed [lindex $item 0] [lindex $item 2]
}
proc plain {inst} {
    return [string map {\\ ""} [$inst getName]]
}
set runs [dict create $last_sample [lmap inst $ordered {list [plain $inst] rising}]]
dict for {twin run} $core_runs {
    dict set runs $twin [lmap inst $run {list [plain $inst] rising}]
}
dict set runs $launch_name [list [list [plain $sampled] rising]]
set handle [open $reports/scan_chains.txt w]
puts $handle [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
    if {![regexp {^chain (\d+) } $line -> chain]} {
        continue
    }
    set entries {}
    foreach item [dict get $order $chain] {
        lassign $item name edge
        if {[dict exists $renamed $name]} {
            set name [dict get $renamed $name]
            set edge rising
        }
        lappend entries [list $name $edge]
        if {[dict exists $runs $name]} {
            set entries [concat $entries [dict get $runs $name]]
        }
    }
    set falling [llength [lsearch -all -index 1 $entries falling]]
    set rising [expr {[llength $entries] - $falling}]
    regsub {falling \d+ rising \d+ length \d+} $line "falling $falling rising $rising length [llength $entries]" line
    puts $handle $line
    set position 0
    foreach entry $entries {
        puts $handle "$chain $position [lindex $entry 1] [lindex $entry 0]"
        incr position
    }
}
close $handle

# the samples' falling-edge leaves and the scan buffers left without loads
sweep
puts "eco patch: [llength $removed] cells removed in all ($removed_masters)"

dict for {object value} $held {
    if {![catch {$object getName}]} {
        $object setDoNotTouch 1
    }
}

# outputs for the next stages
set touched_nets [dict filter $touched_nets script {name value} {expr {[$block findNet $name] ne "NULL"}}]
set handle [open $reports/eco_touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched_nets]] \n]
close $handle
set handle [open $reports/eco_removed_cells.txt w]
puts $handle [join [lsort $removed] \n]
close $handle
set moved {}
set old_names [dict create]
foreach item $patch_reclocked {
    dict set old_names [db_name [lindex $item 2]] [db_name [lindex $item 0]]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set start_name [expr {[dict exists $old_names $name] ? [dict get $old_names $name] : $name}]
    if {[dict exists $start_place $start_name] && [lindex [dict get $start_place $start_name] 1] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set handle [open $reports/eco_moved_cells.txt w]
puts $handle [join [lsort $moved] \n]
close $handle
puts "eco place: [llength $moved] cells of release 1.1 moved"
set handle [open $reports/eco_added_cells.txt w]
puts $handle [join [lsort [concat [lmap inst $added {$inst getName}] [lmap inst $clock_cells {$inst getName}]]] \n]
close $handle
write_db $stage_dir/eco1_patch.odb
