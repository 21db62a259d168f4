source flow/load.tcl

set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
read_stage $stage_dir/2_1_scan.odb
source flow/supplies.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
    return [expr {$value / double([$::tech getDbUnitsPerMicron])}]
}
proc dbu {value} {
    return [expr {round($value * [$::tech getDbUnitsPerMicron])}]
}

# core grid
# The ring's rails are 10 um wide and run the core's length side by side, so
# they keep the kit's 5.0 um between TopMetal2 lines wider than 5 um over a
# run of more than 50 um (TM2.bR) on both layers.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring

# rails reach TopMetal1 through narrow stacks to keep Metal2 to Metal5 open
# under each stripe.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supplies
# VDD!, VDDARRAY! and VSS! are Metal4 columns. They are reached from the
# TopMetal2 stripes that cross each macro by stacks, so Metal5 carries no
# supply stripe over the macros and only the stack landings block it.
define_pdn_grid -macro -name memories -voltage_domains CORE \
    -cells [list RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
        RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist] \
    -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 TopMetal2}

pdngen

# analog straps
# sensor_vdda and sensor_vssa run on TopMetal1 from the core side of their pads
# straight over the ring, whose north side is TopMetal2 and gets no via, to
# the sensor pins. A TopMetal2 jog is added only where a pad and its pin do
# not line up.
proc via_array {wire via x0 y0 x1 y1 pitch} {
    for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
        for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
            odb::dbSBox_create $wire [$::tech findVia $via] [dbu $x] [dbu $y] STRIPE
        }
    }
}
proc metal {wire layer x0 y0 x1 y1} {
    odb::dbSBox_create $wire [$::tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

set strap_width 10.0
set stack_depth 8.0
set die_top [um [[$block getDieArea] yMax]]
set jog 0
foreach {pad pin} {u_pad_sensor_vssa vssa u_pad_sensor_vdda vdda} {
    set pad_inst [$block findInst $pad]
    set pad_pin [$pad_inst findITerm pad]
    set net [$pad_pin getNet]
    set core_side ""
    foreach mpin [[$pad_pin getMTerm] getMPins] {
        set box [$mpin getBBox]
        if {[um [$box yMax]] > 170.0} {
            set core_side $box
        }
    }
    if {$core_side eq ""} {
        error "$pad has no pad pin on its core side"
    }
    set pad_box [$pad_inst getBBox]
    set pad_edge [um [$pad_box yMin]]
    set pin_x0 [expr {[um [$pad_box xMin]] + [um [$core_side xMin]]}]
    set pin_x1 [expr {[um [$pad_box xMin]] + [um [$core_side xMax]]}]
    set strap_x0 [expr {($pin_x0 + $pin_x1 - $strap_width) / 2}]
    set strap_x1 [expr {$strap_x0 + $strap_width}]
    set stack_y0 [expr {$pad_edge - $stack_depth}]

    set target [[$block findInst u_sensor] findITerm $pin]
    if {[$target getNet] ne $net} {
        error "u_sensor/$pin is not on [$net getName]"
    }
    set target_box [$target getBBox]
    set target_x0 [um [$target_box xMin]]
    set target_x1 [um [$target_box xMax]]
    set target_y [expr {([um [$target_box yMin]] + [um [$target_box yMax]]) / 2}]

    set wire [odb::dbSWire_create $net ROUTED]
    metal $wire Metal3 $pin_x0 $stack_y0 $pin_x1 $pad_edge
    metal $wire Metal4 $strap_x0 $stack_y0 $strap_x1 [expr {$pad_edge - 1.0}]
    metal $wire Metal5 $strap_x0 $stack_y0 $strap_x1 [expr {$pad_edge - 1.0}]
    via_array $wire Via3_XX $strap_x0 $stack_y0 $strap_x1 [expr {$pad_edge - 1.0}] 0.5
    via_array $wire Via4_XX $strap_x0 $stack_y0 $strap_x1 [expr {$pad_edge - 1.0}] 0.5
    via_array $wire TopVia1EWNS $strap_x0 $stack_y0 $strap_x1 [expr {$pad_edge - 1.0}] 1.0

    if {$strap_x0 >= $target_x0 - 0.01 && $strap_x1 <= $target_x1 + 0.01} {
        metal $wire TopMetal1 $strap_x0 $target_y $strap_x1 [expr {$pad_edge - 1.0}]
    } else {
        set sensor_top [um [[[$block findInst u_sensor] getBBox] yMax]]
        set jog_y1 [expr {$sensor_top + 30.0 - $jog * 15.0}]
        set jog_y0 [expr {$jog_y1 - $strap_width}]
        set target_mid [expr {($target_x0 + $target_x1) / 2}]
        set drop_x0 [expr {max($target_x0, $target_mid - $strap_width / 2)}]
        set drop_x1 [expr {min($target_x1, $target_mid + $strap_width / 2)}]
        metal $wire TopMetal1 $strap_x0 $jog_y0 $strap_x1 [expr {$pad_edge - 1.0}]
        metal $wire TopMetal2 [expr {min($strap_x0, $drop_x0)}] $jog_y0 [expr {max($strap_x1, $drop_x1)}] $jog_y1
        via_array $wire TopVia2EWNS $strap_x0 $jog_y0 $strap_x1 $jog_y1 2.0
        via_array $wire TopVia2EWNS $drop_x0 $jog_y0 $drop_x1 $jog_y1 2.0
        metal $wire TopMetal1 $drop_x0 $target_y $drop_x1 $jog_y1
        incr jog
    }
}

# grid checks
set handle [open $reports/pdn.txt w]
foreach net {VDD VSS} {
    set status [catch {check_power_grid -net $net -error_file $reports/pdn_$net.rpt} result]
    puts $handle "check_power_grid $net status $status $result"
    if {$status} {
        close $handle
        error "power grid of $net is not connected: $result"
    }
}
close $handle

write_db $stage_dir/3_pdn.odb
