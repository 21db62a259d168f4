source flow/load.tcl

set base $::env(ECO_BASE)
set prefix $::env(ECO_PREFIX)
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
puts "change patch: [dict size $dead_at_start] cells had no loads before the patch"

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
                set net [odb::dbNet_create $::block "${::prefix}_open_[llength [dict keys $::new_nets]]"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "eco: reference $reference"
}

# named cells that change master: the base's cell steps aside under a name
# of the patch and keeps its loads until their cones are swept, and the new
# cell takes the RTL name, which the constraints and checks read
set renamed_cells {}
foreach item $patch_renamed {
    lassign $item name temporary
    set inst [find_inst $name]
    lappend renamed_cells [list $name $temporary [$inst getOrient] [$inst getLocation] [$inst isDoNotTouch]]
    $inst rename [db_name $temporary]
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
puts "change patch: [llength $added] cells added, [llength $patch_reconnect] pins reconnected"

# registers that change clock edge take the new netlist's names
set reclocked {}
foreach item $patch_reclocked {
    lassign $item old_name pin new_name
    set inst [find_inst $old_name]
    $inst rename [db_name $new_name]
    lappend reclocked $inst
}
puts "change patch: [llength $reclocked] registers reclocked"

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
                    dict unset ::held $net
                    odb::dbNet_destroy $net
                }
            }
        }
    }
}
# A destroyed object leaves the list of marks to restore: its handle would
# still answer, and setting the mark would write into the freed entry of the
# database's table (in eco-04 the next net created then crashed).
proc forget {inst} {
    release $inst
    foreach iterm [$inst getITerms] {
        release [$iterm getNet]
    }
    dict unset ::held $inst
    lappend ::removed [$inst getName]
    dict incr ::removed_masters [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
}
sweep
puts "change patch: [llength $removed] dead cells removed ($removed_masters)"
set added [lmap name $added_names {expr {[$block findInst $name] ne "NULL" ? [$block findInst $name] : [continue]}}]
puts "change patch: [expr {[llength $added_names] - [llength $added]}] added cells had no loads"

# rows
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]

# cells with a place of their own
# Cells whose place the netlist cannot tell, such as a delay line that must
# sit by its pad, are placed by the ECO's own script (ECO_PLACE), which runs
# here with every procedure of this stage at hand. Cells that it places keep
# their places, and the rest go by their connections below.
set fixed_new [dict create]

# a cell that changed master takes its predecessor's place, which the sweep
# has freed, and its mark against repairs
foreach item $renamed_cells {
    lassign $item name temporary orient location dont_touch
    if {[$block findInst [db_name $temporary]] ne "NULL"} {
        error "eco: $name, renamed $temporary for its new master, still has loads after the patch"
    }
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        continue
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict set fixed_new $inst 1
    if {$dont_touch} {
        dict set held $inst 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set held [$iterm getNet] 1
            }
        }
    }
}
puts "change place: [llength $renamed_cells] cells that changed master take their predecessors' places"

if {$::env(ECO_PLACE) ne ""} {
    source $::env(ECO_PLACE)
    foreach inst $added {
        if {[$inst getPlacementStatus] ne "NONE"} {
            dict set fixed_new $inst 1
        }
    }
    puts "change place: [dict size $fixed_new] cells placed by $::env(ECO_PLACE)"
}

# other new cells
# Each goes to the middle of the cells that it connects to, nets of the
# clock, reset and scan enable aside, over a few passes so that chains of new
# gates settle between their ends; the legalizer then finds free sites.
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
# (407 fF over 0.32 mm, 5.9 ns slew), and the router pushed a clock net of
# the base there (clknet_6_32_0_core_clk_core_regs, 159 to 353 fF), whose
# registers then missed hold by 0.133 ns.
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
puts "change place: [llength $keep_outs] macro keep-outs"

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
    error "change place: no neighbour placed for [join $unplaced {, }]"
}

# clock
# A new register joins the nearest leaf with room of its clock and edge,
# found from a register of the base with the same name and another index.
# ECO_SIBLINGS maps the stem of a new register that has none to the stem
# of one that it belongs with (a Tcl string map list).
proc sibling {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(.*)\[([0-9]+)\](\$.*)$} $name -> stem index suffix]} {
        set stem $name
        set suffix ""
    }
    foreach candidate [lsort -unique [list $stem [string map $::env(ECO_SIBLINGS) $stem]]] {
        if {$suffix eq ""} {
            set found [$::block findInst [db_name $candidate]]
            if {$found ne "NULL" && [dict exists $::start_place [$found getName]]} {
                return $found
            }
            continue
        }
        for {set other 0} {$other < 64} {incr other} {
            set found [$::block findInst [db_name "$candidate\[$other\]$suffix"]]
            if {$found ne "NULL" && [dict exists $::start_place [$found getName]]} {
                return $found
            }
        }
    }
    error "eco: no sibling register for $name, see ECO_SIBLINGS"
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
    if {![sequential $inst]} {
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
    if {![dict exists $fixed_new $inst] && abs($leaf_x - $x) + abs($leaf_y - $y) > 40 * $dbu} {
        $inst setLocation $leaf_x $leaf_y
        incr moved_to_leaf
    }
    incr joined
}
puts "change clock: $joined registers joined leaves with room, $moved_to_leaf of them moved beside their leaf"

# reset and scan enable
# A new register's reset and scan enable come from the nearest net with
# room of the tree that serves the register of the same name.
foreach inst $added {
    if {![sequential $inst]} {
        continue
    }
    set twin [sibling $inst]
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
# New registers follow their sibling in its chain and take its edge, with
# a register that feeds another one of the same run ahead of it, so that a
# synchronizer's first stage precedes its second.
set chains_file [open $base/reports/scan_chains.txt]
set chain_lines [split [string trim [read $chains_file]] \n]
close $chains_file
set chain_of [dict create]
set edge_of [dict create]
set order [dict create]
foreach line $chain_lines {
    if {[regexp {^(\d+) (\d+) (\S+) (.+)$} $line -> chain position edge name]} {
        dict set chain_of $name $chain
        dict set edge_of $name $edge
        dict lappend order $chain [list $name $edge]
    }
}
proc plain {inst} {
    return [string map {\\ ""} [$inst getName]]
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
set renamed [dict create]
set base_names [dict create]
foreach item $patch_reclocked {
    dict set renamed [lindex $item 0] [lindex $item 2]
    dict set base_names [lindex $item 2] [lindex $item 0]
}
set runs [dict create]
foreach inst $added {
    if {[sequential $inst] && [$inst findITerm SCD] ne "NULL"} {
        dict lappend runs [plain [sibling $inst]] $inst
    }
}
set scan_added 0
set run_entries [dict create]
dict for {twin run} $runs {
    set ordered {}
    foreach inst $run {
        set driver [[[find_iterm $inst D] getNet] getFirstOutput]
        if {$driver ne "NULL" && [lsearch -exact $run [$driver getInst]] >= 0 && [lsearch -exact $ordered [$driver getInst]] < 0} {
            lappend ordered [$driver getInst]
        }
        if {[lsearch -exact $ordered $inst] < 0} {
            lappend ordered $inst
        }
    }
    set base_twin [expr {[dict exists $base_names $twin] ? [dict get $base_names $twin] : $twin}]
    if {![dict exists $chain_of $base_twin]} {
        error "eco scan: $twin is in no chain of the base"
    }
    set edge [dict get $edge_of $base_twin]
    if {[dict exists $renamed $base_twin]} {
        set edge rising
    }
    chain_insert $twin $ordered
    dict set run_entries $twin [lmap inst $ordered {list [plain $inst] $edge}]
    incr scan_added [llength $ordered]
}
puts "change scan: $scan_added registers stitched after [dict size $runs] registers of the base"

# the chain list for the scan shift check, in the stitch stage's format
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
        if {[dict exists $run_entries $name]} {
            set entries [concat $entries [dict get $run_entries $name]]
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

# clock and scan buffers left without loads
sweep
puts "change patch: [llength $removed] cells removed in all ($removed_masters)"

dict for {object value} $held {
    $object setDoNotTouch 1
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
puts "change place: [llength $moved] cells of the base moved"
set handle [open $reports/eco_added_cells.txt w]
puts $handle [join [lsort [lmap inst $added {$inst getName}]] \n]
close $handle
write_db $stage_dir/change_patch.odb
