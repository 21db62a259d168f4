source flow/load.tcl
source flow/reports.tcl

set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
read_stage $stage_dir/5_3_eco.odb
source flow/layer_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The sign-off extraction reads setup on the node SRAM read into the update
# hazard 0.075 ns worse than this flow's (flow-37: +0.024 here, -0.051 ns at
# sign-off on read_word[10]), and the eco stage's sizing had already ended
# there. A register below the margin gets its clock one or more buffers
# later, where its hold slack at the fast corner allows it.
set margin $::env(SKEW_ECO_MARGIN)
set hold_margin 0.10
set step_buffer sg13g2_buf_2
set most_steps 3

# timing on the extracted wires, at both corners, with the extraction in a
# session of its own as in the eco stage
proc extract_and_read {odb spef} {
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -exit -no_init flow/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

extract_and_read $stage_dir/5_3_eco.odb $stage_dir/5_3_eco.spef
timing_reports skew_eco_before

proc hold_slack {pin} {
    set path [lindex [find_timing_paths -path_delay min -to $pin -corner fast -group_path_count 1] 0]
    if {$path eq ""} {
        return 1.0
    }
    return [expr {[$path slack] * 1e9}]
}

# register endpoints below the margin, each with the buffers that it needs
# at about 0.1 ns a buffer at the slow corner. A search frees the paths of
# the one before it, so the endpoints, and the buffers on the paths into
# SRAM inputs, are listed before their hold is read.
set candidates {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin \
        -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$path is_check] || [$path is_path_delay]} {
        continue
    }
    set pin [get_full_name [get_property $path endpoint]]
    set buffers {}
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set ref [get_property [get_cells -of_objects $point_pin] ref_name]
        if {$ref in {sg13g2_buf_2 sg13g2_buf_4} && [get_property $point_pin direction] eq "output"} {
            lappend buffers [[sta::sta_to_db_inst [get_cells -of_objects $point_pin]] getName]
        }
    }
    lappend candidates [list $pin [expr {[$path slack] * 1e9}] $buffers]
}

# An SRAM input takes no later clock, since the macro's read paths would
# lose it. The small buffers on its worst path are resized to buf_8
# instead: in flow-39 a chain of buf_4 on a long wire into u_bank1_hi's
# A_MEN read +0.037 ns here and -0.098 ns at sign-off.
set plan {}
set resize {}
foreach candidate $candidates {
    lassign $candidate pin_name setup buffers
    set pin [get_pins $pin_name]
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[string match "RM_IHPSG13_*" $ref]} {
        set hold [hold_slack $pin]
        if {$hold < $hold_margin + 0.1 || ![llength $buffers]} {
            puts "skew eco: $pin_name setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, [llength $buffers] small buffers, left as it is"
            continue
        }
        foreach buffer $buffers {
            dict set resize $buffer $pin_name
        }
        puts "skew eco: $pin_name setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, [llength $buffers] buffers to buf_8"
        continue
    }
    if {![string match "sg13g2_*df*" $ref]} {
        continue
    }
    set steps [expr {min($most_steps, int(ceil(($margin - $setup) / 0.1)))}]
    set hold [hold_slack $pin]
    if {$hold < $hold_margin + 0.05 * $steps} {
        puts "skew eco: $name setup [format %.3f $setup] ns, hold [format %.3f $hold] ns leaves no room"
        continue
    }
    dict set plan $name $steps
    puts "skew eco: $name setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $steps buffers"
}

# A falling-edge leaf of the clock stage that drives one register alone adds
# its whole delay to that register's clock. In flow-39 falling_leaf_1_0
# clocked rise_hold[16], the tail of out_clk's scan chain, 1.266 ns after
# the mean of out_clk in scan mode at sign-off, where 1.2 ns is allowed.
# Such a leaf is removed and its register clocked from the trunk, whose
# buffer becomes a buf_16: on the trunk's wire alone that register's clock
# slew read 164 ps at the typical corner, where 150 ps is allowed.
set lone_leaves {}
foreach inst [$block getInsts] {
    if {![string match falling_leaf_* [$inst getName]]} {
        continue
    }
    set sinks 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            incr sinks
        }
    }
    if {$sinks == 1} {
        lappend lone_leaves $inst
    }
}

# the incremental global route starts before the first change, so that
# it routes the nets that the stage creates as well as those it splits
set changing [expr {[dict size $plan] + [dict size $resize] + [llength $lone_leaves]}]
if {$changing} {
    remove_fillers
    global_route -start_incremental
}

set handle [open $reports/skew_eco.txt w]
puts $handle "margin $margin ns, registers [dict size $plan], buffers resized [dict size $resize], lone leaves [llength $lone_leaves]"
set changed {}
set touched_nets {}
set added 0
set master [[ord::get_db] findMaster $step_buffer]
dict for {name steps} $plan {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net ni $touched_nets} {
        lappend touched_nets $net
    }
    set location [$inst getLocation]
    for {set step 1} {$step <= $steps} {incr step} {
        set buffer [odb::dbInst_create $block $master skew_eco_$added]
        incr added
        set output [odb::dbNet_create $block [$buffer getName]_out]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $clock_pin disconnect
        $clock_pin connect $output
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        lappend changed $buffer
        lappend touched_nets $output
        set net $output
    }
    puts $handle "$name behind $steps $step_buffer"
}

set large [[ord::get_db] findMaster sg13g2_buf_8]
dict for {name endpoint} $resize {
    set inst [$block findInst $name]
    puts $handle "$name [[$inst getMaster] getName] to sg13g2_buf_8, on the path to $endpoint"
    $inst swapMaster $large
    lappend changed $inst
    foreach terminal {A X} {
        set net [[$inst findITerm $terminal] getNet]
        if {$net ni $touched_nets} {
            lappend touched_nets $net
        }
    }
}

foreach leaf $lone_leaves {
    set trunk [[$leaf findITerm A] getNet]
    set output [[$leaf findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $leaf} {
            set sink $iterm
        }
    }
    puts $handle "[$leaf getName] removed, [[$sink getInst] getName] clocked from [$trunk getName]"
    $sink disconnect
    $sink connect $trunk
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $output
    set driver [[$trunk getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ne "sg13g2_buf_16"} {
        puts $handle "[$driver getName] [[$driver getMaster] getName] to sg13g2_buf_16"
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        lappend changed $driver
    }
    foreach net [list $trunk [[$driver findITerm A] getNet]] {
        if {$net ni $touched_nets} {
            lappend touched_nets $net
        }
    }
}

# the new and resized buffers alone are legalized, and the nets that they
# and the removed leaves touch lose their wires; every other cell and wire
# stays
if {$changing} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -incremental
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    source flow/supplies.tcl
    global_route -end_incremental -congestion_report_file $reports/skew_eco_congestion.rpt
    detailed_route -output_drc $reports/skew_eco_drc.rpt -droute_end_iter 64 -verbose 1
    foreach net $touched_nets {
        if {[$net getWire] eq "NULL"} {
            error "skew eco: [$net getName] has no wire after routing"
        }
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose -report_file_name $reports/skew_eco_check.rpt
    source flow/supplies.tcl
}
puts $handle "buffers added $added"
close $handle
write_db $stage_dir/5_4_skew_eco.odb
