# clocks
# the tester drives every source clock from its pad at the shift rate, and
# raster_clk is timed as a plain output because nothing is sampled on it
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

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# tester ports
# chain i enters on host_data[i] and leaves on raster_data[i], and the flow
# picks each chain's clock domain, so every port is timed against each of the
# four shift clocks at its pin, as the tester sees them
set tester_inputs [get_ports {host_data[*] host_strobe rst_n frame_sync spi_cs_n spi_mosi raster_credit}]
set tester_outputs [get_ports {raster_data[*] raster_valid raster_clk host_busy spi_miso alarm}]
foreach name $source_clocks {
    set_input_delay -clock $name -max 10.0 -add_delay $tester_inputs
    set_input_delay -clock $name -min 0.0 -add_delay $tester_inputs
    set_output_delay -clock $name -max 10.0 -add_delay $tester_outputs
    set_output_delay -clock $name -min 0.0 -add_delay $tester_outputs
}

# clock domain crossings
# chains never cross between the four shift clocks, and the functional
# crossings between them keep the bound of the func mode with the hold check
# cut, as the tester's clocks have no fixed phase
foreach launch $source_clocks {
    foreach capture $source_clocks {
        if {$launch eq $capture} {
            continue
        }
        set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# calibration replica
# each replica sample register beyond the count misses setup by design, as
# in the func mode
set_false_path -from [get_cells {u_core.u_output_link.replica_launch*}] \
    -to [get_cells {u_core.u_output_link.replica_sample*}]

# raster half-registers
# a half-register reaches its pad only through its mux's select edge, so the
# paths through the mux data inputs are no transfers, as in the func mode
set_false_path -through [get_pins {u_core.u_output_link.g_ddr*u_ddr_mux/A*}] \
    -to [get_ports {raster_data[*] raster_valid}]
