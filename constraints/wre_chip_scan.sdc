# clocks
# the tester drives every source clock from its pad at the shift rate, and
# raster_clk is an output like the others, since nothing is sampled on it
set scan_period 40.0
set source_clocks {core_clk out_clk host_clk spi_sclk}
foreach name $source_clocks {
    create_clock -name $name -period $scan_period [get_ports $name]
}

# uncertainty and variation
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the analog pad has a typical timing view only, so it carries 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# mode
# scan shift: test mode selects the chains onto the data pads and scan_enable
# holds every scan flop in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

# The tester holds rst_n high through shift, since a chain in reset does
# not shift.
set_case_analysis 1 [get_ports rst_n]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
# The kit's standard-cell Liberty sets default_max_fanout 8 on every cell,
# and sign-off holds every net to it, clock nets too. This line gives the
# flow's repairs the same limit; slew and capacitance limits are the
# Liberty's own. The reset, scan enable and test mode nets get trees by
# location in the placement stage, eight loads a buffer.
set_max_fanout 8 [current_design]

# scan ports
# chain i enters on host_data[i] and leaves on raster_data[i], timed against
# its own shift clock at the pins. The flow's chain stitching stops unless
# its chains follow this plan.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk host_clk out_clk spi_sclk}
for {set index 0} {$index < 8} {incr index} {
    set clock [lindex $chain_clocks $index]
    set_input_delay -clock $clock -max 10.0 [get_ports "host_data\[$index\]"]
    set_input_delay -clock $clock -min 0.0 [get_ports "host_data\[$index\]"]
    set_output_delay -clock $clock -max 10.0 [get_ports "raster_data\[$index\]"]
    set_output_delay -clock $clock -min 0.0 [get_ports "raster_data\[$index\]"]
}

# other tester inputs
# These reach only D pins and clock gate enables. With scan_enable high
# every flop takes its scan input and every clock gate is open, so nothing
# that they carry is captured in shift, and they are bounded as
# asynchronous inputs by 8 ns with no hold check, as in the func mode. The
# kit's Liberty checks D whatever the scan enable. The input delay only
# gives the ports an arrival.
set held_inputs [get_ports {host_strobe frame_sync spi_cs_n spi_mosi raster_credit}]
set_input_delay 0.0 -clock core_clk $held_inputs
set_max_delay 8.0 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs

# The host port's input registers take host_data on their D pins, which
# nothing captures in shift, so their hold from the scan inputs is cut
# (-0.414 ns on host_fifo_write_data[5] in signoff-03). The heads' scan
# inputs keep theirs.
set_false_path -hold -from [get_ports {host_data[*]}] -to [get_pins {u_core.host_fifo_write_data*/D}]

# The tester masks the outputs that carry no chain during shift. Their
# timing is the func mode's.
set masked_outputs [get_ports {raster_data[15] raster_data[14] raster_data[13] raster_data[12]
    raster_data[11] raster_data[10] raster_data[9] raster_data[8] raster_valid raster_clk
    host_busy spi_miso alarm}]
set_output_delay -clock out_clk -max 10.0 $masked_outputs
set_output_delay -clock out_clk -min 0.0 $masked_outputs
set_false_path -to $masked_outputs

# clock domain crossings
# chains never cross between the four shift clocks, and the functional
# crossings between their registers keep the bound of the func mode with the
# hold check cut, as the tester's clocks have no fixed phase. Paths from the
# tester's ports keep the full shift period.
foreach launch $source_clocks {
    foreach capture $source_clocks {
        if {$launch eq $capture} {
            continue
        }
        set_max_delay 8.0 -ignore_clock_latency -from [all_registers -clock $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# calibration replica
# each replica sample register beyond the count misses setup by design, as
# in the func mode, and hold stays timed
# replica_sampled, the count's load enable, is a register of its own and stays timed
set replica_samples {}
foreach cell [get_cells {u_core.u_output_link.replica_sample*}] {
    if {![string match {*replica_sampled*} [get_full_name $cell]]} {
        lappend replica_samples $cell
    }
}
set_false_path -setup -from [get_cells {u_core.u_output_link.replica_launch*}] -to $replica_samples

# raster half-registers
# Each half register settles before the select edge that passes it, held to
# it by a data check at every DDR mux as in the func mode, where the reasons
# for the margin, the multicycle and the cut setup are given.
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

# the data check compares with the next select edge, the one that passes the input
set ddr_inputs [get_pins {u_core.u_output_link.g_ddr*u_ddr_mux/A*}]
set_multicycle_path -setup 1 -through $ddr_inputs -to [get_clocks out_clk]

# an input that meets the data check never sets when the pad changes
set_false_path -setup -from [get_cells {u_core.u_output_link.rise_hold* u_core.u_output_link.fall_hold*}] \
    -through $ddr_inputs -to [get_ports {raster_data[*] raster_valid}]
