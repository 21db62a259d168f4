include = "signoff/wre_chip.limits.toml"
design = "design.json"
patience = 4

# the locked cells figure is a ceiling with margin over the requirements' estimate
# of about 31,000 cells, so the size bar holds the netlist to 1.5 times that estimate
[limits]
size_ratio = 0.75

# the flow's folder; -D build=... judges another build of the same design
[vars]
build = "build/wre_chip"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# pads have their own Liberty beside the standard cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/wre_chip_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/wre_chip_scan.sdc"]

# the board's 10 pF lies beyond the output pads' Liberty limits, though
# their delay tables reach it
[[timing.macro_pin]]
name = ["u_pad_raster_*/pad", "u_pad_host_busy/pad", "u_pad_spi_miso/pad", "u_pad_alarm/pad"]
reason = "the board's 10 pF load exceeds the output pads' Liberty capacitance and slew limits, while their delay tables reach 10 pF"

# scan flops, chain wiring and the enable buffers come in after synthesis;
# with both inputs low every flop takes D and raster_data[7:0] carries data
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_enable", "test_mode"]
stage = "layout"
reason = "scan flops, chain wiring and the enable buffers are added between floorplan and placement"

# clock domain crossings
# rst_n clears the SPI target directly, since spi_sclk runs only during a
# transfer. Its release may meet a running spi_sclk, because a master that
# was not reset may go on clocking its transaction.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["spi_miso_core", "u_core.request_address", "u_core.request_data", "u_core.request_toggle", "u_core.request_write", "u_core.u_spi_target.armed", "u_core.u_spi_target.*"]
modes = ["func"]
reason = "no register that rst_n releases in the SPI target can change at a spi_sclk edge that meets the release. armed is cleared by rst_n and set only asynchronously, by spi_cs_n high with rst_n high, and takes its own output at every edge. The bit counter, shift register, read flag and spi_miso stay in reset until spi_cs_n falls after armed is set, a release timed as recovery against spi_sclk through spi_cs_n's input delay. The request toggle, holding registers and read word load only at bit counts 7, 15 and 39, which a counter held at 0 never reaches. The reply synchronizer's input is the core's reply toggle, which rst_n also clears and which changes only after a request"

# the link's pad registers are cleared at once so that rst_n stops a record
# on the line; its synchronizer keeps an asynchronous clear for them alone
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.output_reset_request"]
to = ["u_core.u_link_clear_sync.stage1", "u_core.u_link_clear_sync.stage2"]
modes = ["func"]
reason = "the chip reset and the output reset request clear the link's pad registers through the link clear synchronizer, which releases them at an out_clk edge"

# the other reset synchronizers' stages have no clear, so rst_n and the domain
# requests enter the core, output and host domains at a first stage's D pin
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "u_core.host_reset_request", "u_core.output_reset_request"]
modes = ["func"]
reason = "the chip reset and the domain reset requests reach the core, output and host domains only through the first stage of each domain's reset synchronizer, which is asserted and released at that domain's clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["raster_credit", "frame_sync"]
reason = "credit returns and frame sync come from the board, asynchronous to every clock of the chip"

# reconvergent pairs: each pair leaves one edge through separate synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.host_between_updates", "u_core.u_update_fifo.u_write_pointer_sync.d"]
reason = "the update FIFO's Gray write pointer and host_between_updates leave one host_clk edge through separate two-flop synchronizers and can reach the core up to three cycles apart (the 8.0 ns bound, clock skew and a late first stage); the reset controller judges the FIFO empty only once between_seen has been high for four core cycles, so the last entry is seen before a host reset starts"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.delay_override_enable", "u_core.delay_override_tap"]
reason = "the override enable and tap leave one DELAY_CTRL write through one two-flop synchronizer whose bits can resolve one out_clk cycle apart; the link takes the override only once it has been steady for a cycle, so a mixed value is never used"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.host_abort", "u_core.host_fifo_write_reset", "u_core.host_hold", "u_core.output_stop_request", "u_core.output_stopped", "u_core.queue_high", "u_core.reply_toggle", "u_core.request_toggle", "u_core.u_output_fifo.read_gray", "u_core.u_output_fifo.u_write_gray_sync.d", "u_core.u_output_link.load_toggle", "u_core.u_output_link.report_toggle", "u_core.u_update_fifo.read_gray"]
reason = "toggles, Gray pointers and handshake levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.credit_init", "u_core.u_output_link.report_tap", "u_core.u_output_link.report_count", "u_core.reply_data", "u_core.request_address", "u_core.request_data", "u_core.request_write", "u_core.u_update_fifo.entry"]
reason = "held words taken only after their toggle or the FIFO's Gray pointer has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["host_data"]
to = ["u_core.host_fifo_write_data"]
reason = "host_data is timed against host_clk; its only false path goes to the scan inputs of the chain heads, which take it only in scan shift"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "temp_supply_sensor"
lef = "views/temp_supply_sensor.lef"
lib = { slow = "views/temp_supply_sensor_slow_1p08V_125C.lib", typical = "views/temp_supply_sensor_typ_1p20V_25C.lib", fast = "views/temp_supply_sensor_fast_1p32V_m40C.lib" }
model = ["tb/sensor_stimulus.sv", "views/temp_supply_sensor_model.sv"]

[sim]
# the line's delay cells and buffers and the calibration's tie cells have stand-ins
models = ["tb/delay_cell_model.v", "tb/buffer_model.v", "tb/tie_cell_model.v"]

[power]
workload = "test=workload"
