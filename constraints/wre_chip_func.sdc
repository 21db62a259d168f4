# clocks
set core_period 8.6806
set out_period 20.0
set host_period 20.0
set spi_period 50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name out_clk -period $out_period [get_ports out_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]
create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]

# the forwarded clock is the copy of out_clk that leaves on its own pad
create_generated_clock -name raster_clk -source [get_ports out_clk] -divide_by 1 [get_ports raster_clk]

# uncertainty and variation
# 3% of each period, rounded up to the specification's 0.2605 ns on core_clk
set_clock_uncertainty -setup 0.2605 [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $out_period}] [get_clocks {out_clk raster_clk}]
set_clock_uncertainty -setup [expr {0.03 * $host_period}] [get_clocks host_clk]
set_clock_uncertainty -setup [expr {0.03 * $spi_period}] [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the analog pad has a typical timing view only, so it carries 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# mode
# test_mode and scan_enable are held low by the board in operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
# The kit's standard-cell Liberty sets default_max_fanout 8 on every cell,
# and sign-off holds every net to it, clock nets too. This line gives the
# flow's repairs the same limit; slew and capacitance limits are the
# Liberty's own. The reset, scan enable and test mode nets get trees by
# location in the placement stage, eight loads a buffer.
set_max_fanout 8 [current_design]

# raster link
set raster_ports [get_ports {raster_data[*] raster_valid}]
set_output_delay -clock raster_clk -max -4.5 $raster_ports
set_output_delay -clock raster_clk -min -1.0 $raster_ports
set_output_delay -clock raster_clk -clock_fall -max -4.5 -add_delay $raster_ports
set_output_delay -clock raster_clk -clock_fall -min -1.0 -add_delay $raster_ports

# data changes after the raster_clk edge that carries it, so setup is checked
# on that same edge and hold on the edge before it. The bench's raster chip
# model samples every transfer after the edge that launched it and checks that
# the delay stays the same through a record, which asserts this pairing.
set_multicycle_path -setup 0 -to $raster_ports
set_multicycle_path -hold -1 -to $raster_ports

# raster half-registers
# Each DDR mux passes rise_hold on A1 while out_clk is high and fall_hold on
# A0 while it is low, so a half register is loaded half a period before the
# select edge that passes it to the pad. A data check at every mux holds the
# inputs to that: each must settle before its passing select edge by more
# than the mux's own data-to-output delay (at most 0.82 ns, slow corner), so
# that the pad changes with the select alone.
set ddr_check_margin 1.0
set ddr_muxes [get_cells {u_core.u_output_link.g_ddr*u_ddr_mux}]
if {[llength $ddr_muxes] != 17} {
    error "expected 17 DDR muxes, found [llength $ddr_muxes]"
}
foreach mux $ddr_muxes {
    set mux_pins [dict create]
    foreach pin [get_pins -of_objects $mux] {
        dict set mux_pins [get_property $pin lib_pin_name] $pin
    }
    set_data_check -rise_from [dict get $mux_pins S] -to [dict get $mux_pins A1] -setup $ddr_check_margin
    set_data_check -fall_from [dict get $mux_pins S] -to [dict get $mux_pins A0] -setup $ddr_check_margin
}

# OpenSTA compares a data check with the select edge at or before the
# launch, so the check moves to the next select edge, the one that passes
# the input (rise_hold loads on the falling edge, fall_hold on the rising).
set ddr_inputs [get_pins {u_core.u_output_link.g_ddr*u_ddr_mux/A*}]
set_multicycle_path -setup 1 -through $ddr_inputs -to [get_clocks out_clk]

# An input that meets the data check never sets the time at which the pad
# changes, so its setup to the pads is cut. Its hold to the pads stays
# timed, because a half register reloads on the select edge that takes the
# mux off it and must not reach the pad before the window opens.
set_false_path -setup -from [get_cells {u_core.u_output_link.rise_hold* u_core.u_output_link.fall_hold*}] \
    -through $ddr_inputs -to $raster_ports

# a transfer launched on one out_clk edge is sampled on the same raster_clk
# edge, so the pairings of opposite edges are not transfers
set_false_path -setup -rise_from [get_clocks out_clk] -fall_to [get_clocks raster_clk]
set_false_path -setup -fall_from [get_clocks out_clk] -rise_to [get_clocks raster_clk]
set_false_path -hold -rise_from [get_clocks out_clk] -fall_to [get_clocks raster_clk]
set_false_path -hold -fall_from [get_clocks out_clk] -rise_to [get_clocks raster_clk]

# raster delay code
# The data delay line is timed at the code that the replica calibration picks
# at each corner in this layout, from the replica count that
# scripts/calibrated_taps.tcl measures. Slope and offset are read from the
# calibration's tie cells, so the code follows the netlist. The flow, which
# has no corner name, times the slow corner's code.
set calibrated_counts {slow_1p08V_125C 86 typ_1p20V_25C 134 fast_1p32V_m40C 203}
set count [dict get $calibrated_counts slow_1p08V_125C]
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set count [dict get $calibrated_counts $::env(SIGNOFF_CORNER)]
}
set calibration [dict create slope 0 offset 0]
foreach {field width} {slope 8 offset 14} {
    set ties [get_cells u_core.u_output_link.u_calibration_setting.g_${field}*]
    if {[llength $ties] != $width} {
        error "expected $width $field tie cells, found [llength $ties]"
    }
    foreach tie $ties {
        regexp {g_[a-z]+\\?\[([0-9]+)\\?\]} [get_full_name $tie] -> bit
        if {[get_property $tie ref_name] eq "sg13g2_tiehi"} {
            dict set calibration $field [expr {[dict get $calibration $field] | (1 << $bit)}]
        }
    }
}
set offset [dict get $calibration offset]
if {$offset >= 8192} {
    set offset [expr {$offset - 16384}]
}
# position in 1/256 of a coarse tap, rounded to half steps
set position [expr {[dict get $calibration slope] * $count - $offset}]
set half_steps [expr {($position + 64) >> 7}]
set code [dict create \
    tap_active [expr {$position < 0 ? 0 : ($half_steps >= 64 ? 31 : $half_steps >> 1)}] \
    fine_tap_active [expr {$position < 0 ? 0 : ($half_steps >= 64 ? 1 : $half_steps & 1)}]]
foreach {register width} {tap_active 5 fine_tap_active 1} {
    set code_pins [get_pins u_core.u_output_link.${register}*/Q]
    if {[llength $code_pins] != $width} {
        error "expected $width $register outputs, found [llength $code_pins]"
    }
    foreach pin $code_pins {
        set bit 0
        if {$width > 1 && ![regexp {_active\\?\[([0-9])\\?\]} [get_full_name $pin] -> bit]} {
            error "code register output [get_full_name $pin] has no bit index"
        }
        # the code registers hold the calibrated code through every record
        set_case_analysis [expr {([dict get $code $register] >> $bit) & 1}] $pin
    }
}

# calibration replica
# The replica measures how far an edge travels in one out_clk period, so each
# sample register beyond the count misses setup by design. Only the count
# register reads the samples, a period later, and the testbench's
# calibration run (test=output_path) checks the count and code that follow.
# Hold stays timed: the launch pulse ends at the sampling edge.
# replica_sampled, the count's load enable, is a register of its own and stays timed
set replica_samples {}
foreach cell [get_cells {u_core.u_output_link.replica_sample*}] {
    if {![string match {*replica_sampled*} [get_full_name $cell]]} {
        lappend replica_samples $cell
    }
}
set_false_path -setup -from [get_cells {u_core.u_output_link.replica_launch*}] -to $replica_samples

# host update port
set host_inputs [get_ports {host_data[*] host_strobe}]
set_input_delay -clock host_clk -max 9.0 $host_inputs
set_input_delay -clock host_clk -min 2.0 $host_inputs

# The scan chains' heads read host_data on their scan inputs only in shift,
# which the case analysis above holds off, but the kit's Liberty checks the
# scan input whatever the enable, so the crossing bound reached them. Their
# scan input checks are cut instead of a false path, which would leave the
# crossings without a bound. The heads are found from the ports, through
# the pads and whatever buffers or delay cells the flow puts on the pad nets.
set chain_heads {}
set pad_nets [get_nets -of_objects [get_pins {u_pad_host_data_*/p2c}]]
while {[llength $pad_nets]} {
    set next_nets {}
    foreach pin [get_pins -quiet -of_objects $pad_nets -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match */SCD [get_full_name $pin]]} {
            lappend chain_heads $cell
        } elseif {[string match {sg13g2_buf_*} [get_property $cell ref_name]] ||
                  [string match {sg13g2_dlygate*} [get_property $cell ref_name]]} {
            lappend next_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    set pad_nets $next_nets
}
if {[llength $chain_heads]} {
    # scan input checks of the chain heads, read only in shift
    set_disable_timing -from CLK -to SCD $chain_heads
}

# host_busy must settle within 9 ns of the host_clk edge that launches it
set_output_delay -clock host_clk -max [expr {$host_period - 9.0}] [get_ports host_busy]
set_output_delay -clock host_clk -min 0.0 [get_ports host_busy]

# spi
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max [expr {0.4 * $spi_period}] $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs

# spi_miso is launched on the rising edge and must settle within 40% of the
# period, before the master samples it at the next rising edge
set_output_delay -clock spi_sclk -max [expr {0.6 * $spi_period}] [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# asynchronous ports
# rst_n, frame_sync and raster_credit pass through synchronizers and alarm
# comes from a register read by no clock of this chip, so each is bounded
# by a maximum delay and has no hold check. The input delays only give the
# ports an arrival, each on the clock of its synchronizer.
set_input_delay 0.0 -clock core_clk [get_ports {rst_n frame_sync}]
set_input_delay 0.0 -clock out_clk [get_ports raster_credit]
set async_inputs [get_ports {rst_n frame_sync raster_credit}]
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
set_max_delay 8.0 -ignore_clock_latency -to [get_ports alarm]
set_false_path -hold -to [get_ports alarm]

# clock domain crossings
# every crossing between the four source clocks goes through a two-flop
# synchronizer, so its delay is bounded and its hold check is cut. The reset
# controller's four-cycle wait for the update FIFO's write pointer counts on
# this bound, with clock skew, staying within one core_clk period.
set source_clocks {core_clk out_clk host_clk spi_sclk}
foreach launch $source_clocks {
    foreach capture $source_clocks {
        if {$launch eq $capture} {
            continue
        }
        set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
