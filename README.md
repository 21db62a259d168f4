# Rustenburg-WRE

Rustenburg-WRE is an ARINC 661 widget-tree rasterization engine for a cockpit display computer, built as
a full chip in the IHP SG13G2 process. Once per display frame it walks a tree of up to 1,024 widgets in
layer order and sends the raster chip one 128-bit primitive record for every panel, glyph, line, bar and
needle, each with its resolved scissor rectangle. The core runs at 115.2 MHz with twelve SRAM macros, a
temperature and supply sensor and a ring of 65 pads. The interface, architecture and floorplan are in
`doc/` (reStructuredText).

![Routed layout](doc/layout.png)

The routed chip of release 2.0 (run flow-26, `make layout-picture` on its build), with the spare cells
drawn in white: node SRAMs along the north edge with the lower row split to open the node channel to
the south, parameter SRAMs on the west edge, the output FIFO behind the raster pads on the south
(interface) edge with the raster columns and the calibration replica in the strip between them, and
the sensor with its keep-out in the north-west corner.

## Release 2.0

Release 2.0 is commit 9114a9e, a full-layer revision of release 1.2. Release 1.2's fine delay stage,
an ECO on release 1.1's layout, is now in the sources and built by the normal flow, and the output
path is redesigned at its cause (chip specification, Output path). The delay line is built from
`sg13g2_buf_1` in pairs, 32 coarse taps of about 0.21 ns at the slow corner and a fine stage of one
buffer, since a coarse step of release 1.2's delay cell (0.617 ns) was wider than the slow corner's
window and the shorter delay cells fall 12% slower than they rise (flow-24). The calibration rounds
p = 96 c + 163 to half a coarse step. The flow fixes the node SRAM's read word registers at their pins,
puts hold cells at the sensor's outputs fixed beside their pins, builds the reset trees by location,
splits clock leaves wider than 300 um (flow-23), and adds 376 spare cells in 28 clusters and three
clock groups (spares-01, chip specification, Spare cells). `DELAY_CTRL` changes its fields
(interface specification, Delay calibration).

Its closing run, flow-26 (flow) and signoff-10 (sign-off step), is one `make signoff` on a fresh clone of
9114a9e with an empty build folder and an empty HOME, 8 threads, from 05:07; the flow took 2,981 s.
`signoff run --release` ran once on the same build beside it (release-04). The commits after 9114a9e
change records and documents, add the four-state reset check of both netlists to `make signoff`
(which ran on flow-26's netlists with the same command, reset-x-02), and renew the recorded figures
from flow-26's build.

**Verdict: SIGNOFF FAIL** in signoff-10, on the record alone, with the four `tool:` rows (gatesim, power, IR, routing top_layer) open and 25 checks passed, DRC and LVS among them. The record held flow-25's figures, and one moved with the refitted tie cells (excepted endpoints 2,956 against 2,958); the figures are now recorded from flow-26. release-04 gives SIGNOFF FAIL on the same record and the four `tool:` rows, 25 checks passed. Three own checks fail: `check-floorplan-final` (utilization, listed), `check-taps` (the slow corner's residual +0.0203 ns against 0.020 ns) and `check-gatesim` (`test=spi` on the routed netlist); the raster window and the port timing pass at every corner.

| Target (requirements) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.6806 ns), setup at the slow corner | met: +0.018 ns; typical and fast met | signoff-10 |
| hold at the fast corner, 50 ps uncertainty | met in both modes at every corner, worst +0.040 ns | signoff-10 |
| raster data 1.0 to 4.5 ns after each forwarded edge | met at every corner for every count from 5% below less one to 5% above plus one and at both fine taps of the calibrated coarse tap: worst setup / hold +0.002 / +0.136 ns at the slow corner (counts 27 to 33, codes 11/0 to 13/0), +0.260 / +0.266 typical, +0.349 / +0.407 fast | `check-raster-window`, signoff-10 |
| host input delay 9 ns max, 2 ns min; SPI 40% each way | met: every port group meets its budget in both modes at every corner, the raster rows included | `make io-timing`, signoff-10 |
| sensor arcs closed at both corners against the team's Liberty | met: every arc of the 15 sensor pins in both modes, both sensor views read; worst hold +0.174 ns (`channel`), outputs +0.250 ns (`done`) | `make sensor-arcs`, signoff-10 |
| output 12.5 million records per second | 12.5 records per us, on the RTL and on the synthesized and routed netlists | signoff-10 bench, `check-gatesim` |
| walker one node every 2 core cycles | 2.0 cycles per node | signoff-10 bench, `test=walk` |
| update to parameter memory within 12 core cycles | 5.35 to 6.17 core cycles over 48 clock phases | `make check-latency`, signoff-10 |
| about 31,000 standard cells, `STACK_DEPTH` 12 to 24 | 26,459 after synthesis at 24 (23,420 without buffers and ties); 35,830 instances routed | signoff-10, `make check-views` |
| core utilization 52% | 54.1% routed, 53.9% without the 8,295 um2 of spare cells and their ties; the floorplan check allows 52% | `check-floorplan-final`, signoff-10 |
| core long side from the interface pads | core 2,620.8 x 1,549.8 um, die 3,361 x 2,291 um (7.70 mm2, the locked outline) | signoff-10 |
| full scan, at most 8 chains, no mixed domains | 8 chains (5 core_clk of 1,034 to 1,035, host_clk 268, out_clk 518, spi_sclk 117); all 8 shift over 2,078 cycles | `make scan-shift`, signoff-10 |
| scan mode timing | setup and hold met at every corner | signoff-10 |
| signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2 | signal wires on Metal2 to Metal5; the command counts the 41 signal ports on the bond pads' TopMetal2 as routing (a `tool:` row) | signoff-10 |
| seal ring and fill | in the GDS; the kit's density rules pass | signoff-10 |
| static IR drop within 3% per rail | VDD 9.24 mV (0.86%), VSS 7.46 mV (0.69%) at the workload's activity, slow corner | `make check-ir`, signoff-10 |
| DRC, LVS | both pass: the kit's DRC with its density rules, LVS 31 of 31 items | signoff-10, release-04 |
| mutants 85% (70% in control logic), coverage 90% lines and branches | 28 of 30 and 19 of 20 (93.3%, 95%); lines 99.66%, branches 99.06% | signoff-10 |

Release 1.2 (commit 4afd069, eco-02), release 1.1 and earlier releases are kept in `runs/releases.md`,
with the commands that rebuild release 1.2 from its commit.

## Open items

- Gate-level `test=spi` on the routed netlist (`check-gatesim`): in the run's closing test-mode frame the chip sends no record within 400 us, from every start, while the synthesized netlist and the RTL pass and release 1.1's and 1.2's routed netlists passed; a change of the release 2.0 flow breaks the functional frame in test mode, and the cause is not yet found (flow-26). Scan shift passes on all eight chains.
- Calibrated taps (`check-taps`): the slow corner's position lies +0.0203 ns from its balance against the 0.020 ns allowed. The closing build with S = 96 and B = -163, fitted to flow-25, moved the slow balance by 23/256 of a coarse step; fitted to flow-26, S = 96 and B = -134 leave 0.0027 ns, for the next build (flow-26). The raster window itself passes at every corner.
- The raster window at the slow corner passes with +0.002 ns at 5% of the count and one count of drift together (flow-26). The budget there leaves no room (chip specification, Output path); a replica of a shorter cell, with finer counts, would gain about 0.05 ns. Attempts, each with its record: the output columns (columns-01), the fine stage in a full placement (fine-01), the fine stage as an ECO (eco-01, eco-02), a line of short delay cells (flow-24) and the buffer line (flow-25, flow-26).
- Routed utilization 54.1% against 52%, 53.9% without the spare cells (flow-26; 53.7% in release 1.1), after four attempts on release 1.1 (area-01a to area-01c, area-02); scan replacement alone adds 87,454 um2.
- Calibration clamps: with S = 96 and B = -163 the upper clamp is reached from count 83, and the lower clamp (p < 0) cannot be reached by any count, since p is at least 163; its three lines stay uncovered (bench-09).
- Gate-level, power and IR runs of the sign-off command stop on its flattening of the kit's analog pad model (`tool:` rows); `check-gatesim`, `make power` and `check-ir` stand in.
- The command counts the 41 signal ports on the bond pads' TopMetal2 as routing above Metal5 (`tool:` row); no signal wire runs there.
- The bench's runs take about 250 s in all against the design file's 40 s, since every line buffer has a stand-in process (bench-09); mutants then take about an hour, so `make ci` runs lock, design, bench and coverage, and `make signoff` the mutants.
- The hand-off timing models and SPEF come from the flow's own extraction and leave out the 5% derate (views-02). The command reads one sensor view per corner; `make sensor-arcs` reads both at each corner.
- Two coverage branches and three mutants have no test that a legal input reaches in a short run (runs/mutants.rst).

## Own checks

The sign-off command does not measure these targets, or stops before it does. Each script was seen to
fail once on a bad input, as its run record says.

| Check | Release 2.0, signoff-10 | Release 1.2, eco-02 |
|---|---|---|
| four-state reset (`make check-reset-x`, `make check-reset-x-netlist`) | pass on the RTL and on both netlists: 5,780 to 6,270 checks a run, none X or Z (reset-x-02) | pass on the RTL |
| update latency (`make check-latency`) | pass: 5.35 to 6.17 core cycles, limit 12 | the same |
| scan shift (`make scan-shift`) | pass: 8 of 8 chains over 2,078 cycles | pass over 2,088 cycles |
| calibrated taps (`make check-taps`) | fail: counts 30, 48 and 73 give codes 12/0, 18/1 and 28/0; residuals +0.0203 (slow, 0.020 allowed), +0.0131 and +0.0124 ns | pass: codes 3/6, 6/1 and 9/2 |
| raster window (`make check-raster-window`) | pass at every corner, worst +0.002 ns (slow, 5% and drift) | fail (listed): slow 5% with drift -0.012 ns, fine taps -0.234 ns |
| raster columns (`make check-columns`) | pass: 17 columns of 79 cells alike | n/a |
| floorplan (`make check-floorplan-final`) | fail (listed) on 1 of 21: utilization 54.1% (53.9% without spares) | fail (listed): 54.0% |
| spare list, hand-off views (`make check-spares`, `make check-views`) | pass: 376 spares; 35,830 instances, 77 arcs a corner | pass (views-03) |
| sensor arcs (`make sensor-arcs`) | pass: worst hold +0.174 ns | pass: +0.040 ns |
| port timing (`make io-timing`) | pass: every port group in both modes at every corner | fail (listed) on the slow raster rows |
| static IR drop (`make check-ir`) | pass: VDD 9.24 mV, VSS 7.46 mV, limit 3% | pass: VDD 8.45 mV, VSS 6.89 mV |
| power (`make power`) | VDD 26.0 mW (24.1 mA) at the slow corner, 32.5 mW (27.1 mA) at typical; IOVDD 15.8 mA | VDD 25.9 mW (24.0 mA) slow, 32.4 mW typical |
| gate-level runs (`make check-gatesim`) | fail: 92 of 96; every run on the synthesized netlist, and on the routed netlist all but `test=spi`, which fails from every start in its test-mode frame; the longest run 590 s of the 1,800 s limit | fail: 89 of 96 (7 time-outs, gatesim-02) |

## Use

Tools: the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, and the IHP SG13G2 kit in `$PDK_ROOT`.
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sensor view check, pad table, `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its constraint and floorplan checks, `signoff run --early` on the placed database |
| `make signoff` | the chip to GDS and its hand-off views, then its `signoff run` and own checks, the gate-level runs and netlist checks beside the sign-off command (flow-26 and signoff-10 took about 3 h on 8 threads) |
| `make final`, `make gds`, `make views` | the routed database, the GDS with seal ring and fill, and the hand-off views in `build/wre_chip/views/` (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes at three corners, the sensor's views, the pad table), described in `doc/integration.rst` |
| `make check-views` | reads every hand-off view back in the tool that consumes it |
| `make pad-doc`, `make check-pad-doc` | writes the specification's pad table from `flow/pad_table.csv`, or checks the two agree |
| `make check-floorplan-final` | keep-out, sensor supply, pad order, macros, supplies, utilization and routing layers of the routed database |
| `make scan-shift`, `make check-reset-x`, `make check-reset-x-netlist`, `make check-latency` | scan chains in Icarus, four-state reset check of the RTL and of both netlists, update latency over 48 clock phases |
| `make check-taps`, `make check-raster-window`, `make raster-budget`, `make raster-codes` | the calibration's positions against the layout's balance, the raster window at the codes of each corner's counts with 5% and drift and at both fine taps, its budget stage by stage, and every code's window slack at each corner |
| `make check-columns`, `make check-spares` | the 17 raster data columns alike in cells and places; the spare cell list against the database |
| `make sensor-arcs`, `make io-timing` | the sensor's arcs and every port's timing at the slow and fast corners in both modes |
| `make check-ir`, `make power`, `make check-gatesim` | static IR drop, power by rail, and the bench on the synthesized and routed netlists |
| `make area-report` | cell area by kind and stage, and where the buffers, long nets and hold cells come from |
| `make node-paths`, `make path-excerpts` | the node SRAM read and address paths and `core_clk`'s insertion delay on the sign-off extraction; the worst setup and hold path of each mode and corner from the sign-off command's reports |
| `make model` | the two Murphi models of the update ordering rules |
| `make eco-change`, `make eco-change-final` | a functional ECO of this checkout's synthesized netlist on the routed build `ECO_BASE` of a released commit, into `ECO_BUILD` (GDS and views, or the final database only) |
| `make eco-frozen-table` | an ECO configuration's frozen table, from the ECO build's lists of removed and moved cells |

The flow's stages rerun when the content of their inputs or settings changes, thread count included, so
the flow is run with `THREADS=8` to repeat a result. `BUILD=` selects another build folder, and
`signoff run -D build=...` judges it. `build/` may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wre_chip` is the top |
| `tb/`, `tests/cases/`, `model/` | the self-checking bench, its cases, the reference model and case generator, the Murphi models |
| `views/` | the sensor's LEF, Liberty, Verilog stub and model |
| `constraints/`, `flow/` | SDC of the `func` and `scan` modes; the flow's scripts by stage and the pad table |
| `scripts/` | the own checks and the CI and sign-off drivers |
| `signoff/` | the chip's sign-off configuration, the specification's limits, open items |
| `eco/` | the ECO stages for a change on a released routed database: netlist difference, placement by query, incremental route, repair round and frozen table |
| `doc/` | specification, interface, integration notes, design review, update ordering |
| `runs/` | run table (`runs/index.rst`), run records, earlier releases (`runs/releases.md`) |
