source flow/load.tcl
source flow/reports.tcl

set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
read_stage $stage_dir/4_place.odb
source flow/layer_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# out_clk selects the double-data-rate muxes and the forwarded clock's mux,
# and the timer carries it on through the matched cells behind them, where
# the tree builder would buffer it as a clock.
# The muxes' select arcs are cut while the tree is built.
set block [ord::get_db_block]
set ddr_muxes [get_cells {u_core.u_output_link.g_ddr*u_ddr_mux u_core.u_output_link.u_clock_mux}]
if {[llength $ddr_muxes] != 18} {
    error "expected 17 double-data-rate muxes and the clock mux, found [llength $ddr_muxes]"
}
set_disable_timing -from S -to X $ddr_muxes

# the tree builder connects the muxes' selects to its leaves, so they are
# released from do-not-touch until the tree stands
set select_muxes {}
foreach inst [$block getInsts] {
    if {[string match "u_core.u_output_link.g_ddr*" [$inst getName]] ||
        [$inst getName] eq "u_core.u_output_link.u_clock_mux"} {
        lappend select_muxes $inst
        $inst setDoNotTouch 0
    }
}

# falling-edge tree
# The builder stops at the inverter that clocks the falling-edge registers.
# A generated clock there gave that net an H-tree of its own, six levels
# below the inverter, whose registers were clocked 1.3 ns after the rest of
# out_clk (flow-09, scan port skew 1.777 ns) and saw up to 172 ps of slew.
# The inverter now drives two levels of buffers, eight loads each, placed
# at the centre of what they drive.
# An inv_4 there drove 0.3 pF of trunk wire in 0.365 ns at the slow corner
# and clocked the register that ends out_clk's scan chain 1.239 ns from the
# mean of out_clk (signoff-04, 1.2 ns allowed); an inv_16 takes 0.128 ns and
# its sharper edge 0.055 ns off the trunk, and the calibration still picks
# taps 4, 7 and 10 on that layout (inverter swapped in the timer alone).
# Groups of eight in order of x ran one leaf along the replica line, 219 fF
# and 154.5 ps of clock slew at the typical corner (timing-06), so the groups
# are split by area like the gated trees'.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_16]

proc centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# loads split in halves across the longer side of their box until each
# part fits one buffer. A leaf group is also split at its widest gap while
# its box is more than span um wide and high together (0 for no limit).
# Split by count alone, a falling-edge leaf can take replica sample
# registers and raster half registers 450 um south of them: replica_sample[5]
# saw 204 ps of clock slew at the typical corner, where 150 ps is allowed
# (flow-22), and in flow-23's first placement its leaf spanned 1,082 um and
# read 124 ps at placement, the widest gated leaves (300 to 414 um) 68 to
# 79 ps. With leaves held to 300 um, no leaf reads more than 65 ps there.
# items are {object x y}
set leaf_span 300
proc split_groups {size span items} {
    set count [llength $items]
    if {$count < 2} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    if {$count > $size} {
        set groups [expr {($count + $size - 1) / $size}]
        set first [expr {round($count * double($groups / 2) / $groups)}]
    } elseif {$span > 0 && $width + $height > $span * [[ord::get_db_block] getDbUnitsPerMicron]} {
        set first 1
        set widest -1
        for {set index 1} {$index < $count} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set first $index
            }
        }
    } else {
        return [list $items]
    }
    return [concat [split_groups $size $span [lrange $sorted 0 [expr {$first - 1}]]] \
        [split_groups $size $span [lrange $sorted $first end]]]
}

# each group of loads of one net goes to a new buffer, which the net then
# drives
proc buffer_groups {net pins name grouping} {
    global block buffer_master
    set items [lmap iterm $pins {concat [list $iterm] [[$iterm getInst] getLocation]}]
    set buffers {}
    foreach group [{*}$grouping $items] {
        set group [lmap item $group {lindex $item 0}]
        set buffer [odb::dbInst_create $block $buffer_master "${name}_[llength $buffers]"]
        set group_net [odb::dbNet_create $block "${name}_[llength $buffers]_x"]
        $group_net setSigType CLOCK
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $group_net
        }
        [$buffer findITerm X] connect $group_net
        [$buffer findITerm A] connect $net
        $buffer setLocation {*}[centre [lmap iterm $group {$iterm getInst}]]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    return $buffers
}

# the clock pins on a net get leaf buffers and the leaves trunk buffers,
# eight loads a buffer and as many trunk levels as that takes, and the
# driver moves to the centre of the top level
proc clock_levels {driver net kind index} {
    global leaf_span
    set sinks [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}}]
    if {![llength $sinks]} {
        return {}
    }
    if {[llength $sinks] != [llength [$net getITerms]] - 1} {
        error "[$driver getName] drives clock pins and other loads"
    }
    set leaves [buffer_groups $net $sinks ${kind}_leaf_$index [list split_groups 8 $leaf_span]]
    set top $leaves
    set trunks {}
    set level 0
    while {$level == 0 || [llength $top] > 8} {
        set top [buffer_groups $net [lmap buffer $top {$buffer findITerm A}] ${kind}_trunk_${index}_$level {split_groups 8 0}]
        lappend trunks {*}$top
        incr level
    }
    $driver setLocation {*}[centre $top]
    return [list $sinks $leaves $trunks $top]
}

set inverted 0
foreach inst [$block getInsts] {
    if {![string match "sg13g2_inv_*" [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set levels [clock_levels $inst $net falling [expr {$inverted + 1}]]
    if {![llength $levels]} {
        continue
    }
    incr inverted
    lassign $levels sinks leaves trunks
    $inst swapMaster $inverter_master
    puts "falling-edge tree $inverted: [llength $sinks] registers, [llength $leaves] leaf and [llength $trunks] trunk buffers"
}
if {$inverted > 1} {
    error "expected at most one inverter for the falling-edge registers, found $inverted"
}

# gated clock trees
# The builder gives the net of every clock gate an H-tree of its own and
# clusters no sinks on nets of 200 or fewer, so each stack entry's 64
# registers got 33 buffers and the 57 gates 1,447 of the 2,132 clock
# buffers (flow-10). Each gate now drives two levels of buffers, eight
# loads each, like the falling-edge tree, and the builder skips their nets.
# The gate moves next to its trunk, because its one drive strength put
# 1.0 ns of slew on the wire to them (area-01), and a gate with more than
# one trunk drives them through a root buffer.
set gated 0
set built_nets {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_slgcp_*" [[$inst getMaster] getName]]} {
        continue
    }
    incr gated
    set net [[$inst findITerm GCLK] getNet]
    lassign [clock_levels $inst $net gated $gated] sinks leaves trunks top
    if {[llength $top] > 1} {
        set root [buffer_groups $net [lmap buffer $top {$buffer findITerm A}] gated_root_$gated {split_groups 8 0}]
        lappend trunks {*}$root
        $inst setLocation {*}[centre $root]
    }
    lappend built_nets $net
    foreach buffer [concat $leaves $trunks] {
        lappend built_nets [[$buffer findITerm X] getNet]
    }
}
if {$gated != 57} {
    error "expected 57 clock gates, found $gated"
}
puts "gated clock trees: $gated gates, [expr {[llength $built_nets] - $gated}] buffers"

# set_cts_config -skip_nets stops on a typo in this release, so the nets
# go to the builder's own command
foreach net $built_nets {
    cts::set_skip_clock_nets $net
}

# clock trees
# the kit's fanout limit of 8 binds the tree too, so leaves drive at most
# eight sinks and the root is buffered every 100 um
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none

# A register that the builder hangs on a branch net between tree buffers
# sees that branch's wire: push_widget[47] sat on a 360 um branch with 172 ps
# of clock slew at the typical corner (signoff-03). Such registers get a
# leaf buffer beside them.
set lone_nets {}
foreach net [$block getNets] {
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {[string match "clkbuf_*" [$inst getName]]} {
            incr branches
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    if {$branches && [llength $registers]} {
        lappend lone_nets [list $net $registers]
    }
}
set lone 0
foreach item $lone_nets {
    incr lone
    buffer_groups {*}$item clkbuf_lone_$lone [list split_groups 8 $leaf_span]
}
puts "registers on branch nets: $lone nets given leaf buffers"

# planned skew
# The update hazard's read word takes the node SRAM output across the node
# channel and missed setup by 0.21 ns at the slow corner (signoff-03), while
# the paths that leave it had 0.40 ns to spare. Its registers are clocked
# one leaf buffer later than the rest of their leaves.
set skewed {}
foreach inst [$block getInsts] {
    if {[string match "u_core.u_update_hazard.read_word*" [$inst getName]]} {
        set iterm [$inst findITerm CLK]
        dict lappend skewed [[$iterm getNet] getName] $iterm
    }
}
if {[dict size $skewed] == 0} {
    error "no read word registers for the planned skew"
}
set group 0
dict for {name pins} $skewed {
    incr group
    buffer_groups [$block findNet $name] $pins clkbuf_skew_$group [list split_groups 8 $leaf_span]
}
puts "planned skew: [llength [concat {*}[dict values $skewed]]] read word registers behind $group buffers"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
foreach inst $select_muxes {
    $inst setDoNotTouch 1
}

# Port budgets follow the built tree, so the constraints are read again.
# The select arcs stay cut through repair, which can crash where a clock
# is the data, and the matched raster cells are not repaired anyway.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 3 > $reports/cts_skew.txt
report_clock_latency -digits 3 > $reports/cts_latency.txt

# timing repair, setup at the slow corner and hold at both
free_constant_nets
repair_design
hold_constant_nets
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 0.05 -repair_tns 100
detailed_placement
unset_disable_timing -from S -to X $ddr_muxes
check_placement -verbose -report_file_name $reports/cts_check.rpt
source flow/supplies.tcl
write_db $stage_dir/5_cts.odb

# reports
estimate_parasitics -placement
timing_reports cts
