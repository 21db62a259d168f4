set scan_block [ord::get_db_block]

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# the core-side net of a pad, found from its port
proc scan_pad_net {port pin} {
    set bterm [$::scan_block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "scan: pad of $port has nothing on $pin"
            }
            return $net
        }
    }
    error "scan: port $port has no pad"
}

# clock port and edge of a flop, through gates, buffers and inverters
proc scan_clock {inst} {
    set start [[$inst findITerm CLK] getNet]
    if {[info exists ::scan_clock_of($start)]} {
        return $::scan_clock_of($start)
    }
    set net $start
    set inversions 0
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq ""} {
            error "scan: clock net [$net getName] of [$inst getName] has no driver"
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        switch -glob $master {
            sg13g2_IOPadIn {
                set port [lindex [[[$gate findITerm pad] getNet] getBTerms] 0]
                set edge [expr {$inversions % 2 ? "falling" : "rising"}]
                set ::scan_clock_of($start) [list [$port getName] $edge]
                return $::scan_clock_of($start)
            }
            sg13g2_inv_* {
                incr inversions
                set net [[$gate findITerm A] getNet]
            }
            sg13g2_buf_* {
                set net [[$gate findITerm A] getNet]
            }
            sg13g2_slgcp_* {
                set net [[$gate findITerm CLK] getNet]
            }
            default {
                error "scan: clock of [$inst getName] passes [$gate getName] ($master)"
            }
        }
    }
}

proc scan_plain {name} {
    return [string map {\\ ""} $name]
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order over bands about as tall as the group is wide
# points are {key x y}
proc scan_serpentine {points} {
    if {[llength $points] < 2} {
        return [lmap point $points {lindex $point 0}]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
    set bands [expr {max(1, round(sqrt([llength $points] * double($height) / $width)))}]
    set band_height [expr {double($height) / $bands + 1}]
    set ordered {}
    foreach point [lsort -integer -index 2 $points] {
        set band [expr {int(([lindex $point 2] - $bottom) / $band_height)}]
        dict lappend ordered $band $point
    }
    set result {}
    foreach band [lsort -integer [dict keys $ordered]] {
        set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        foreach point [lsort -integer $direction -index 1 [dict get $ordered $band]] {
            lappend result [lindex $point 0]
        }
    }
    return $result
}

# scan flops by clock domain and edge
set scan_flops [dict create]
set scan_edge [dict create]
foreach inst [$scan_block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    lassign [scan_clock $inst] port edge
    dict lappend scan_flops $port [$inst getName]
    dict set scan_edge [$inst getName] $edge
}

# chain ends
# chain i enters on host_data[i] and leaves on raster_data[i], where the test
# mode select takes it in place of the raster data
set scan_enable_net [scan_pad_net scan_enable p2c]
set test_mode_net [scan_pad_net test_mode p2c]
set scan_heads {}
set scan_tails {}
for {set index 0} {$index < 8} {incr index} {
    lappend scan_heads [scan_pad_net "host_data\[$index\]" p2c]
    set select [scan_driver [scan_pad_net "raster_data\[$index\]" c2p]]
    while {$select ne "" && [string match sg13g2_buf_* [[[$select getInst] getMaster] getName]]} {
        set select [scan_driver [[[$select getInst] findITerm A] getNet]]
    }
    if {$select eq "" || [[[$select getInst] getMaster] getName] ne "sg13g2_mux2_1"} {
        error "scan: raster_data\[$index\] is not driven by a test mode select"
    }
    set select [$select getInst]
    if {[[$select findITerm S] getNet] ne $test_mode_net} {
        error "scan: [$select getName] is not selected by test_mode"
    }
    set tie [scan_driver [[$select findITerm A1] getNet]]
    if {$tie eq "" || ![string match sg13g2_tielo* [[[$tie getInst] getMaster] getName]]} {
        error "scan: input A1 of [$select getName] is already in use"
    }
    lappend scan_tails [$select findITerm A1]
}

# chains per domain
# every domain gets a chain, the rest go one by one to the domain whose
# chains are longest
set scan_domains [lsort [dict keys $scan_flops]]
if {[llength $scan_domains] > [llength $scan_heads]} {
    error "scan: [llength $scan_domains] clock domains for [llength $scan_heads] chains"
}
set scan_count [dict create]
foreach domain $scan_domains {
    dict set scan_count $domain 1
}
for {set chain [llength $scan_domains]} {$chain < [llength $scan_heads]} {incr chain} {
    set longest ""
    set longest_length 0
    foreach domain $scan_domains {
        set length [expr {double([llength [dict get $scan_flops $domain]]) / [dict get $scan_count $domain]}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr scan_count $longest
}

# chain order
# a domain is cut into vertical stripes of equal count, one a chain, and each
# stripe is walked as a serpentine. Falling-edge flops lead their chain, so
# that every flop holds its own bit through a shift.
set scan_chains {}
foreach domain $scan_domains {
    set names [dict get $scan_flops $domain]
    set count [dict get $scan_count $domain]
    set by_x [lmap name $names {list $name [lindex [scan_location [$scan_block findInst $name]] 0]}]
    set by_x [lmap item [lsort -integer -index 1 $by_x] {lindex $item 0}]
    set total [llength $by_x]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set points [lmap name [lrange $by_x $first $last] {concat [list $name] [scan_location [$scan_block findInst $name]]}]
        set ordered [scan_serpentine $points]
        set falling [lmap name $ordered {expr {[dict get $scan_edge $name] eq "falling" ? $name : [continue]}}]
        set rising [lmap name $ordered {expr {[dict get $scan_edge $name] eq "rising" ? $name : [continue]}}]
        lappend scan_chains [list $domain [concat $falling $rising]]
    }
}

# the scan mode's constraints time chain i's ports against its clock here
set planned_clocks {core_clk core_clk core_clk core_clk core_clk host_clk out_clk spi_sclk}
set stitched_clocks [lmap chain $scan_chains {lindex $chain 0}]
if {$stitched_clocks ne $planned_clocks} {
    error "scan: the chains run on $stitched_clocks, the scan constraints plan $planned_clocks"
}

# synchronizer first stages
# a first stage goes right ahead of the flop it feeds, so that its output
# reaches that flop alone and no chain ends on it
proc scan_first_stage {name} {
    return [regexp {\.(meta(\[[0-9]+\])?|stage1)\$} [string map {\\ ""} $name]]
}

set stage_next [dict create]
foreach name [dict keys $scan_edge] {
    if {![scan_first_stage $name]} {
        continue
    }
    set net [[[$scan_block findInst $name] findITerm Q] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        error "scan: first stage $name does not feed exactly one flop"
    }
    dict set stage_next $name [[[lindex $loads 0] getInst] getName]
}
set scan_chains [lmap chain $scan_chains {
    lassign $chain domain names
    list $domain [lmap name $names {expr {[dict exists $stage_next $name] ? [continue] : $name}}]
}]
dict for {stage next} $stage_next {
    set placed 0
    for {set index 0} {$index < [llength $scan_chains]} {incr index} {
        lassign [lindex $scan_chains $index] domain names
        set position [lsearch -exact $names $next]
        if {$position >= 0} {
            lset scan_chains $index [list $domain [linsert $names $position $stage]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        error "scan: $next after first stage $stage is in no chain"
    }
}

# stitch
# The tester changes host_data at the pins with the shift clock, which
# reaches a head flop about 2.6 ns later through its tree at the slow corner
# (signoff-02, scan hold -2.068 ns), so each head's scan input comes through
# five delay cells. Their scan input checks are cut in the func mode, so
# setup repair never sees them.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set head_delays 5
set handle [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $handle "chains [llength $scan_chains]"
set index 0
foreach chain $scan_chains {
    lassign $chain domain names
    set head [lindex $scan_heads $index]
    set tail [lindex $scan_tails $index]
    set previous $head
    lassign [[$scan_block findInst [lindex $names 0]] getLocation] head_x head_y
    for {set step 0} {$step < $head_delays} {incr step} {
        set cell [odb::dbInst_create $scan_block $delay_master "scan_head_delay_${index}_$step"]
        set net [odb::dbNet_create $scan_block "scan_head_delay_${index}_${step}_x"]
        [$cell findITerm A] connect $previous
        [$cell findITerm X] connect $net
        $cell setLocation $head_x $head_y
        $cell setPlacementStatus PLACED
        set previous $net
    }
    foreach name $names {
        set inst [$scan_block findInst $name]
        [$inst findITerm SCE] connect $scan_enable_net
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $scan_block "${name}_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }
    $tail disconnect
    $tail connect $previous

    set falling [llength [lmap name $names {expr {[dict get $scan_edge $name] eq "falling" ? $name : [continue]}}]]
    set rising [expr {[llength $names] - $falling}]
    puts $handle [format "chain %d domain %s falling %d rising %d length %d scan_in host_data\[%d\] head_net %s scan_out raster_data\[%d\] tail_net %s" \
        $index $domain $falling $rising [llength $names] $index [scan_plain [$head getName]] $index [scan_plain [$previous getName]]]
    set position 0
    foreach name $names {
        puts $handle [format "%d %d %s %s" $index $position [dict get $scan_edge $name] [scan_plain $name]]
        incr position
    }
    incr index
}
close $handle

# check the stitch by walking each chain back from its tail
set index 0
foreach chain $scan_chains {
    lassign $chain domain names
    set net [[lindex $scan_tails $index] getNet]
    set walked {}
    set delays 0
    while {$net ne [lindex $scan_heads $index]} {
        set driver [scan_driver $net]
        if {$driver ne "" && [string match "scan_head_delay_${index}_*" [[$driver getInst] getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            incr delays
            continue
        }
        if {$driver eq "" || [[$driver getMTerm] getName] ne "Q"} {
            error "scan: chain $index breaks at net [$net getName]"
        }
        set inst [$driver getInst]
        if {[lindex [scan_clock $inst] 0] ne $domain} {
            error "scan: chain $index leaves $domain at [$inst getName]"
        }
        lappend walked [$inst getName]
        set net [[$inst findITerm SCD] getNet]
        if {[llength $walked] > [llength $names]} {
            error "scan: chain $index is longer than its list"
        }
    }
    if {[lreverse $walked] ne $names} {
        error "scan: chain $index differs from its list"
    }
    if {$delays != $head_delays} {
        error "scan: chain $index has $delays delay cells at its head"
    }
    if {[scan_first_stage [lindex $names end]]} {
        error "scan: chain $index ends on a synchronizer's first stage"
    }
    foreach name $names {
        if {![scan_first_stage $name]} {
            continue
        }
        set loads [[[[$scan_block findInst $name] findITerm Q] getNet] getITerms]
        set fed [lsort -unique [lmap iterm $loads {expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? [[$iterm getInst] getName] : [continue]}}]]
        if {[llength $fed] != 1} {
            error "scan: first stage $name feeds [llength $fed] cells"
        }
    }
    incr index
}
# enable trees
# the flow holds scan_enable and test_mode by case analysis, so repair_design
# sees constant nets and leaves their fanout alone. Each gets a tree of
# buffers here, eight loads a buffer as the kit's Liberty limits every net
# (default_max_fanout 8). The leaves drive eight neighbouring pins and take
# the small sg13g2_buf_2; the levels above drive wires across the core and
# take sg13g2_buf_8. The same builder makes the reset trees (placement stage).
proc scan_buffer_tree {net leaf_master master {prefix scan_tree}} {
    set base [regsub -all {[^A-Za-z0-9_]} [scan_plain [$net getName]] _]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![[$iterm getInst] isDoNotTouch]} {
            lappend loads $iterm
        }
    }
    set level 0
    set added 0
    while {[llength $loads] > 8} {
        set points [lmap iterm $loads {concat [list $iterm] [scan_location [$iterm getInst]]}]
        set ordered [scan_serpentine $points]
        set next {}
        for {set first 0} {$first < [llength $ordered]} {incr first 8} {
            set group [lrange $ordered $first [expr {$first + 7}]]
            set name "${prefix}_${base}_${level}_[expr {$first / 8}]"
            set buffer [odb::dbInst_create $::scan_block [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_master : $master}]] $name]
            set branch [odb::dbNet_create $::scan_block "${name}_net"]
            set xs [lmap iterm $group {lindex [scan_location [$iterm getInst]] 0}]
            set ys [lmap iterm $group {lindex [scan_location [$iterm getInst]] 1}]
            $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $buffer setPlacementStatus PLACED
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            lappend next [$buffer findITerm A]
            incr added
        }
        set loads $next
        incr level
    }
    return $added
}

proc scan_tree_root {net} {
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq "" || ![string match scan_tree_* [[$driver getInst] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set scan_buffers 0
foreach net [list $scan_enable_net $test_mode_net] {
    incr scan_buffers [scan_buffer_tree $net sg13g2_buf_2 sg13g2_buf_8]
}
source flow/supplies.tcl
foreach chain $scan_chains {
    foreach name [lindex $chain 1] {
        if {[scan_tree_root [[[$scan_block findInst $name] findITerm SCE] getNet]] ne $scan_enable_net} {
            error "scan: $name is not on scan_enable"
        }
    }
}

puts "scan: [dict size $stage_next] synchronizer first stages put ahead of their second stage"
puts "scan: $scan_buffers buffers on scan_enable and test_mode"
puts "scan: [llength $scan_chains] chains stitched, see $::env(REPORT_DIR)/scan_chains.txt"
