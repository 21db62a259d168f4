# The route stage repairs the patched nets on placement estimates, and
# their routed wires came out up to seven times longer (eco11: 78 pins over
# slew, worst 5.9 ns, and 27 over capacitance, at the sign-off command's
# extraction). This round works on the routed patch's own extraction and
# routes again the nets that it changes, together with the base's nets that
# the detailed router drew far longer than the base had them.
source flow/load.tcl
source flow/reports.tcl
source eco/route_common.tcl

set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
set block [open_routed $stage_dir/change_route.odb]

# The kit ships one extraction model, so both corners read one SPEF.
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/change_route.spef
}
timing_reports change_repair_start

# nets of the base that the router drew again and far longer: more than
# 20 fF and half again over the base's own wire. eco11 had 118 such nets
# over 20 fF, among them the clock net whose late leaves broke hold.
set touched [dict create]
foreach name [read_list $reports/eco_rerouted_nets.txt] {
    dict set touched $name 1
}
set base_caps [dict create]
# names keep their escapes, so the lines are split, not read as lists
foreach line [read_list $stage_dir/change_base_net_caps.txt] {
    lassign [split $line " "] name cap
    dict set base_caps $name $cap
}
set detoured {}
set handle [open $reports/change_repair_detoured.txt w]
foreach line [read_list $stage_dir/change_route_net_caps.txt] {
    lassign [split $line " "] name cap
    if {[dict exists $touched $name] || ![dict exists $base_caps $name]} {
        continue
    }
    set base_cap [dict get $base_caps $name]
    if {$cap > $base_cap + 20 && $cap > 1.5 * $base_cap} {
        lappend detoured $name
        puts $handle "$name $base_cap $cap"
    }
}
close $handle
puts "change repair: [llength $detoured] nets of the base drawn longer by the router"

# Those nets are made anew as soon as the incremental route starts: a net
# that the route stage had routed and that the repairs then changed is
# marked for routing by the router itself, and making it anew after the
# repairs left the incremental route a destroyed net, which stopped it
# (segmentation fault in GlobalRouter::updateDirtyRoutes, eco11's repair).
remove_fillers
global_route -start_incremental
set remade [remake_nets $block $detoured]

# the patched nets are free for the repairs, every other net is held, and
# every cell but the patch's own is locked
set added [dict create]
foreach name [concat [read_list $reports/eco_added_cells.txt] [read_list $reports/eco_moved_cells.txt]] {
    dict set added $name 1
}
set held [hold_untouched $block $touched]
set start_cells [lock_start_cells $block $added]

# A patched net whose driver is a cell of the base, which keeps its size,
# and whose slew there exceeds 2.0 ns, or a cell of the smallest drive
# whose load exceeds 240 fF, on the routed wires (the repairs' 20% margin
# under the limits of 2.5 ns and of 300 fF) gets a buffer beside that
# driver. Larger drivers have larger limits: buffering the scan enable
# tree's buf_8 outputs at 245 to 309 fF as well was followed by a crash of
# the hold repair's buffer insertion (eco14's first repair round). The nets that
# the repairs make carry no extraction here, and a buffer that the repair
# put at the far end of such a net left 3.57 ns at its input (eco12:
# _26407_, a nor4_1, to wire16733/A); an estimate beside the extraction is
# refused (EST-0104).
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set drive_buffers 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set output [$net getFirstOutput]
    set driver [$output getInst]
    if {[dict exists $added [$driver getName]]} {
        continue
    }
    set slew [get_property [get_pins [$driver getName]/[[$output getMTerm] getName]] slew_max]
    set load [expr {[[get_nets $name] capacitance [sta::cmd_scene] max] * 1e15}]
    if {$slew <= 2.0 && ($load <= 240 || ![string match *_1 [[$driver getMaster] getName]])} {
        continue
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_drive_buffer_$drive_buffers -net_name ${prefix}_drive_net_$drive_buffers
    puts [format "change repair: %s (%s, %.2f ns, %.0f fF) drives %s through %s_drive_buffer_%d" [$driver getName] \
        [[$driver getMaster] getName] $slew $load $name $prefix $drive_buffers]
    incr drive_buffers
}

set ddr_muxes [begin_repairs]
repair_patched_design 20

# Endpoints under the hold margin at either corner get their data net free
# for the hold repair. In eco11 these were the base's scan and data paths
# into registers on the late clock leaves.
# Only register data and scan inputs count, and not the nets made anew
# above: releasing an SRAM enable's net that had just been made anew was
# followed by a crash of the hold repair's buffer insertion (eco14).
set released 0
set remade_nets [dict create]
foreach name $detoured {
    dict set remade_nets $name 1
}
# The other endpoints under the margin keep the base's nets and are left
# out of the hold repair here; the sign-off command times them in full.
set left_out {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.05] {
    set pin [$path_end pin]
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[get_property $pin lib_pin_name] ni {D SCD} || $db_net eq "NULL" || [dict exists $remade_nets [$db_net getName]]} {
        lappend left_out $pin
        continue
    }
    if {[dict exists $held $db_net]} {
        $db_net setDoNotTouch 0
        dict unset held $db_net
        incr released
    }
}
if {[llength $left_out]} {
    set_false_path -hold -to $left_out
}
puts "change repair: $released data nets of endpoints under the hold margin released, [llength $left_out] endpoints left out"
# The raster outputs' hold is timed here without the DDR muxes' select arcs
# and reads -4.9 ns in this view alone (eco11's route stage too), and the
# repair then stops on the column registers' nets (RSZ-3009), so the hold
# repair leaves them out. The sign-off command and check-raster-window time
# them in full.
set_false_path -hold -to [get_ports {raster_data[*] raster_valid}]
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -max_passes 10
settle_repairs $block $start_cells $added $held $ddr_muxes "change repair"

# the changed cells' nets lose their wires
set changed [changed_cells $block $start_cells]
puts "change repair: [llength $changed] cells added, resized or moved"
set unwired 0
foreach name [signal_nets_of $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
set again [lsort -unique [concat [signal_nets_of $changed] $detoured]]
puts "change repair: [llength $again] nets routed again, $remade of them made anew, $unwired unwired"
write_list $reports/eco_repair_rerouted_nets.txt $again

finish_route $block $reports change_repair
write_db $stage_dir/5_3_eco.odb
