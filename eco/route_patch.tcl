source flow/load.tcl
source flow/reports.tcl
source eco/route_common.tcl

set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
set block [open_routed $stage_dir/change_patch.odb]

set touched [dict create]
foreach name [read_list $reports/eco_touched_nets.txt] {
    dict set touched $name 1
}
set added [dict create]
foreach name [concat [read_list $reports/eco_added_cells.txt] [read_list $reports/eco_moved_cells.txt]] {
    dict set added $name 1
}

# every net of an added or moved cell counts as touched
foreach name [dict keys $added] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] 1
        }
    }
}

global_route -start_incremental

# repairs on the patched nets alone
# Every other net keeps the buffers and sizes that the base signed off,
# so it is held from the repairs, and every cell that was not added is
# locked for the legalizer and the antenna repair, to the end of the stage.
set held [hold_untouched $block $touched]
set start_cells [lock_start_cells $block $added]
# The patched nets are repaired with wide margins, because their routed
# wires come out longer than the placement's estimate (eco4: 6.0 ns on a
# nor4_1 whose estimate met 2.5 ns). Tighter limits set in the SDC crashed
# the repeater insertion (eco6).
estimate_parasitics -placement
set ddr_muxes [begin_repairs]
repair_patched_design 60
repair_timing -setup -setup_margin 0.15 -skip_gate_cloning -skip_buffer_removal -max_passes 10
# Registers whose clock leaf gained sinks or wires see a new clock arrival,
# so their data and scan inputs are free for the hold repair.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        foreach pin {D SCD} {
            set input [[$iterm getInst] findITerm $pin]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                continue
            }
            set data [$input getNet]
            if {[dict exists $held $data]} {
                $data setDoNotTouch 0
                dict unset held $data
            }
        }
    }
}

repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -max_passes 10
settle_repairs $block $start_cells $added $held $ddr_muxes "change route"

# cells that the repairs added, resized or moved
set changed [changed_cells $block $start_cells]
foreach name [signal_nets_of $changed] {
    dict set touched $name 1
}
puts "change route: [llength $changed] cells added or changed"

# the touched nets lose their wires and are routed again
set rerouted [remake_nets $block [dict keys $touched]]
puts "change route: $rerouted nets routed again"
write_list $reports/eco_rerouted_nets.txt [dict keys $touched]

finish_route $block $reports change_route
write_db $stage_dir/change_route.odb
