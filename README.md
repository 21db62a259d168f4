# Rustenburg-WRE

Rustenburg-WRE is an ARINC 661 widget-tree rasterization engine for a cockpit display computer, built as
a full chip in the IHP SG13G2 process. Once per display frame it walks a tree of up to 1,024 widgets in
layer order and sends the raster chip one 128-bit primitive record for every panel, glyph, line, bar and
needle, each with its resolved scissor rectangle. The core runs at 115.2 MHz with twelve SRAM macros, a
temperature and supply sensor and a ring of 65 pads. The interface, architecture and floorplan are in
`doc/` (reStructuredText).

![Routed layout](doc/layout.png)

The routed chip of release 2.1 (run flow-31, which flow-36 rebuilt byte for byte; `make layout-picture` on its build), with the spare cells
drawn in white: node SRAMs along the north edge with the lower row split to open the node channel to
the south, parameter SRAMs on the west edge, the output FIFO behind the raster pads on the south
(interface) edge with the raster columns and the calibration replica in the strip between them, and
the sensor with its keep-out in the north-west corner.

## Release 2.1

Release 2.1 is commit e6a54e2, a full-layer revision of release 2.0 that makes room in the raster
window at the slow corner (chip specification, Output path). The calibration's replica is 240
`sg13g2_dlygate4sd1_1`, sampled at taps 64 to 239, where release 2.0 had 96 `sg13g2_dlygate4sd3_1`,
so one count moves the position by 35/256 of a coarse step, 0.028 ns at the slow corner instead of
0.078 ns. The count is 8 bits (`DELAY_CTRL[23:16]`), the position 18 bits, and the sampled cells stand
at a quarter of the sample registers' pitch so that every tap carries the same load. The calibration
is p = 35 c + 37 (interface specification, Delay calibration). The plan's review gave design review
rows W8 to W14 (review-02). The replica and its sample registers add 465 cells and 7,928 um2 to
synthesis.

Its closing run, flow-36 (flow) and signoff-14 (sign-off step), is one `make signoff` on a fresh clone
of e6a54e2 with an empty build folder and an empty HOME, on 8 threads, from 21:38. The flow took
2,727 s and the sign-off command 6,285 s, beside two other flows for part of the time. The netlist and
DEF are byte for byte those of flow-31, the first closing run of these sources (commit 0b163f9, whose
flow inputs e6a54e2 keeps), and `runs/signoff.csv` holds flow-31's figures (record-31). The hand-off
views were made and read back in the closing run. `signoff run --release` ran once on flow-36's build,
at 4 threads, from the working tree of e6a54e2 (release-06). The commits after e6a54e2 change run
records and documents only.

**Verdict: SIGNOFF OPEN** in signoff-14, so release 2.1 is not signed off: 25 checks passed, DRC
and LVS among them, and record 17 of 17. Only the four `tool:` rows are open: gatesim, power, IR and
routing top_layer, each tried again in signoff 1.6d with the same result. release-06 gives SIGNOFF
FAIL on those four rows alone, with 26 checks passed and the lock compared (2 of 2).

Setup is +0.058 ns and hold +0.068 ns, both above release 2.0's +0.016 and +0.057 ns. The raster
window and `io-timing` pass at every corner, where release 2.0 missed the slow corner by 0.003 ns.
Two own checks fail on listed items:

- `check-taps`: the layout counts 85, 134 and 202 where the constraints time 86, 134 and 203, at the
  same codes 12/0, 18/1 and 28/0, and the slow position lies -0.0246 ns from its balance against the
  0.020 ns allowed (typical -0.0194, fast -0.0196). Release 2.0 passed its tap check. Four refits were
  built and set aside (flow-32 to flow-35, Open items);
- `check-floorplan-final`: utilization 54.3%, 54.1% without the spares.

Release 2.1 improves release 2.0's raster window and loses no target of the requirements. The tap
check is the calibration's fit to the layout, one item of the window's budget (chip specification,
Output path): the window itself is timed at every count from 5% below each corner's count less one
to 5% above it plus one, which holds both the constraints' counts and the layout's.

| Target (requirements) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.6806 ns), setup at the slow corner | met: +0.058 ns; typical +0.578, fast +0.637 | signoff-14 |
| hold at the fast corner, 50 ps uncertainty | met in both modes at every corner, worst +0.068 ns | signoff-14 |
| raster data 1.0 to 4.5 ns after each forwarded edge | met at every corner, at every count from 5% below each corner's count less one to 5% above it plus one and at both fine taps: slow +0.144 / +0.123 ns (setup / hold), typical +0.352 / +0.317, fast +0.421 / +0.439 | `check-raster-window`, signoff-14 |
| host input delay 9 ns max, 2 ns min; SPI 40% each way | met: every port group meets its budget in both modes at every corner, the raster rows included | `make io-timing`, signoff-14 |
| sensor arcs closed at both corners against the team's Liberty | met: every arc of the 15 sensor pins in both modes, both sensor views read; worst hold +0.172 ns (`channel`) | `make sensor-arcs`, signoff-14 |
| output 12.5 million records per second | 12.5 records per us, on the RTL and on the synthesized and routed netlists | signoff-14 bench, `check-gatesim` |
| walker one node every 2 core cycles | 2.0 cycles per node | signoff-14 bench, `test=walk` |
| update to parameter memory within 12 core cycles | 5.35 to 6.17 core cycles over 48 clock phases | `make check-latency`, signoff-14 |
| about 31,000 standard cells, `STACK_DEPTH` 12 to 24 | 26,988 after synthesis at 24; 36,264 instances routed | signoff-14, `make check-views` |
| core utilization 52% | 54.3% routed, 54.1% without the 8,295 um2 of spare cells and their ties; the floorplan check allows 52% | `check-floorplan-final`, signoff-14 |
| core long side from the interface pads | core 2,620.8 x 1,549.8 um, die 3,361 x 2,291 um (7.70 mm2, the locked outline) | signoff-14 |
| full scan, at most 8 chains, no mixed domains | 8 chains (5 core_clk of 1,034 to 1,036, host_clk 268, out_clk 600, spi_sclk 117); all 8 shift over 2,080 cycles | `make scan-shift`, signoff-14 |
| scan mode timing | setup and hold met at every corner, worst hold +0.068 ns | signoff-14 |
| signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2 | signal wires on Metal2 to Metal5; the command counts the 41 signal ports on the bond pads' TopMetal2 as routing (a `tool:` row) | signoff-14 |
| seal ring and fill | in the GDS; the kit's density rules pass | signoff-14 |
| static IR drop within 3% per rail | VDD 8.88 mV (0.82%), VSS 7.57 mV (0.70%) at the workload's activity, slow corner | `make check-ir`, signoff-14 |
| DRC, LVS | both pass: the kit's DRC with its density rules, LVS 31 of 31 items | signoff-14, release-06 |
| mutants 85% (70% in control logic), coverage 90% lines and branches | 28 of 30 and 19 of 20 (93.3%, 95%); lines 99.66%, branches 99.05% | signoff-14 |

Release 2.0 (commit 934378c, flow-28 and signoff-11), release 1.2 and earlier releases are kept in
`runs/releases.md`, with the commands that rebuild releases 1.2 and 2.0 from their commits, and the
first closing run of release 2.0's sources (flow-26, commit 9114a9e).

## Open items

- Tap check of release 2.1 (`check-taps`, flow-31 and flow-36): the constraints time counts 86, 134 and 203 where the layout counts 85, 134 and 202, with the same codes, and the slow corner's position lies -0.0246 ns from its balance against 0.020 ns (typical -0.0194, fast -0.0196). S and B were fitted to flow-30, and the tie cells' new values moved the slow balance by 0.012 ns and two counts by one. Four refits were built from the source and set aside, each with its record: B = -76 missed setup by 0.037 ns (flow-32); B = -53 met setup (+0.027 ns) and left the fast position 0.0210 ns from its balance (flow-33); B = -75 missed setup by 0.021 ns and left the slow position 0.0219 ns from its balance (flow-34); B = -78 matched every count and left the fast position 0.0210 ns from its balance, but missed setup by 0.037 ns (flow-35). Cause: over flow-30 to flow-35 the slow balance moves by 0.020 ns and each corner's count by one from build to build, which leaves a window of offsets 12 to 50 units wide that moves by more than its width; and the slope between the slow and fast balances is 35.2 to 35.6 units a count, between the slopes 35 and 36 that the ties can hold, so that with S = 35 the slow and fast residuals differ by up to 70 units (0.024 ns at the fast corner) on the builds whose slope is 35.6. The three setup misses are all on the node SRAM read path `u_bank1_hi` `A_DOUT[19]` to `read_word[19]`, where the flow's own final report reads at least 0.077 ns better than the sign-off extraction (flow-35); its margin is +0.058 ns in release 2.1 and +0.016 ns in release 2.0. The next steps: a setup margin for the node SRAM read paths in the flow, so that a refit's layout keeps setup, and a slope of 36 with its offset (the fit to flow-35 is S = 36, B = 30, largest residual 0.0116 ns). The window itself holds at least +0.123 ns at every corner of release 2.1, and the budget's slow side keeps +0.047 ns with the tap residual counted (chip specification, Output path).
- Raster window of release 2.0 at the slow corner (`check-raster-window`, `io-timing`): with 5% of the count and one count of drift together, count 33 takes code 13/0 and misses setup by 0.003 ns (flow-28). The same code gave +0.007 ns on flow-25 and +0.002 ns on flow-26, so a layout change of a few picoseconds decides the sign. The slow coarse steps near the balance are uneven (0.219 to 0.251 ns). No offset that passes the tap check moves count 33 to code 12/1. The budget there has no room (chip specification, Output path). Attempts, each with its record: the output columns (columns-01), the fine stage in a full placement (fine-01), the fine stage as an ECO (eco-01, eco-02), a line of short delay cells (flow-24) and the buffer line with two fits of its offset (flow-25 to flow-28). Three and more well-founded attempts have missed this target, so it stays listed with its best figure and cause, and the release goes on from the best routed database, flow-28's. The best figure on a layout that passes the tap check is -0.003 ns (flow-27, flow-28); flow-26 met this row with +0.002 ns but missed the tap check by 0.3 ps. Release 2.1, whose replica of `sg13g2_dlygate4sd1_1` counts 2.6 times finer, meets this row with +0.123 ns (flow-31, flow-36).
- Routed utilization 54.3% against 52%, 54.1% without the spare cells (release 2.1, flow-31 and flow-36; 54.1% in release 2.0, 53.7% in release 1.1). Release 2.1's replica and sample registers add 7,928 um2 of synthesized cells, so the placed utilization is 52.05% and its floorplan check in CI lists the miss (`signoff/pending`, row check-floorplan). Four attempts on release 1.1 are recorded (area-01a to area-01c, area-02). Scan replacement alone adds 87,454 um2.
- Calibration clamps: with S = 35 and B = -37 the upper clamp is reached from count 232, and the count's own clamps, 64 and 240, by the bench's replica delays (bench-10). The lower clamp (p < 0) cannot be reached by any count, since p is at least 2,277, so its lines stay uncovered.
- The count's priority over 176 samples has no bench case with a bubble, since the stand-in cells cannot make one (design review W11). The 18-bit position of W12 is not exercised at S and B beyond the release's, whose positions end at 8,437.
- Gate-level, power and IR runs of the sign-off command stop on its flattening of the kit's analog pad model (`tool:` rows, tried again in signoff-12, signoff-14 and release-06 with the same result); `check-gatesim`, `make power` and `check-ir` stand in.
- The command counts the 41 signal ports on the bond pads' TopMetal2 as routing above Metal5 (`tool:` row); no signal wire runs there.
- The bench's runs take about 296 s in all against the design file's 40 s, since every line buffer and replica cell has a stand-in process (signoff-14; 337 s in signoff-13). Mutants then take about an hour, so `make ci` runs lock, design, bench and coverage, and `make signoff` runs the mutants.
- The hand-off timing models and SPEF come from the flow's own extraction and leave out the 5% derate (views-02). The command reads one sensor view per corner; `make sensor-arcs` reads both at each corner.
- Two coverage branches and three mutants have no test that a legal input reaches in a short run (runs/mutants.rst).
- The general ECO stages ran end to end in eco-04 (base flow-26, change = this release's synthesis): equivalence of the RTL with the ECO's routed netlist passes, and the route is clean. The patch now adds a named cell that changes master (a tie cell) anew under its RTL name, and keeps a buffer tree whose loads all change, moving only its root's loads (the five reset trees: 226 pins reconnected where eco-03 had 6,038). Setup misses by 0.043 ns on two node SRAM address endpoints, because the detailed router drew clock trunks of the base longer (64 clock nets over 2 fF, up to 26 fF). Routing those nets again drew them longer still, and holding the clock nets as special wiring left 2,442 spacing violations and a router crash (eco-04). DRC, LVS and the bench were not run on the ECO build. The stages add the patch's gates as new cells; mapping a change onto the spare cells for a metal-only fix is not built (chip specification, Spare cells in the checks).
- The sign-off equivalence compares the netlists only with `test_mode` and `scan_enable` low. Test-mode logic is covered by the gate-level `test=spi` run and by scan shift (design review, row G1).

## Own checks

The sign-off command does not measure these targets, or stops before it does. Each script was seen to
fail once on a bad input, as its run record says.

| Check | Release 2.1, flow-36 (flow-31's layout) | Release 2.0, flow-28 |
|---|---|---|
| four-state reset (`make check-reset-x`, `make check-reset-x-netlist`) | pass on the RTL and on both netlists: 5,780 to 6,270 checks a run, none X or Z | the same |
| update latency (`make check-latency`) | pass: 5.35 to 6.17 core cycles, limit 12 | the same |
| scan shift (`make scan-shift`) | pass: 8 of 8 chains over 2,080 cycles, `out_clk`'s chain of 600 | pass, `out_clk`'s chain of 518 |
| calibrated taps (`make check-taps`) | fail (listed): counts 85, 134 and 202 against the constraints' 86, 134 and 203; slow residual -0.0246 ns | pass: residuals -0.0027, +0.0013 and -0.0002 ns |
| raster window (`make check-raster-window`) | pass at every corner: slow +0.144 / +0.123 ns, typical +0.352 / +0.317, fast +0.421 / +0.439 | fail (listed): slow 5% and drift -0.003 ns at count 33 |
| raster columns (`make check-columns`) | pass: 17 columns of 79 cells alike | the same |
| floorplan (`make check-floorplan-final`) | fail (listed) on 1 of 21: utilization 54.3% (54.1% without spares) | fail (listed): 54.1% (53.9%) |
| spare list, hand-off views (`make check-spares`, `make check-views`) | pass | pass: 376 spares; 35,913 instances, 77 arcs a corner |
| sensor arcs (`make sensor-arcs`) | pass: every arc of the 15 sensor pins at both corners | pass: worst hold +0.139 ns |
| port timing (`make io-timing`) | pass: every port meets its budget in every mode at every corner | fail (listed) on the raster window's slow row alone |
| static IR drop (`make check-ir`) | pass: VDD 8.88 mV (0.82%), VSS 7.57 mV (0.70%), limit 3% | pass: VDD 8.47 mV, VSS 5.76 mV |
| power (`make power`) | VDD 26.1 mW (24.2 mA) at the slow corner, 32.6 mW (27.2 mA) at typical; IOVDD 14.0 mA slow, 15.8 mA typical | VDD 25.8 mW (23.9 mA) slow, 32.2 mW (26.9 mA) typical |
| gate-level runs (`make check-gatesim`) | pass: 96 of 96 in 7,659 s, the longest (`output_path`) 592 s of the 1,800 s limit | pass: 96 of 96, the longest 654 s |

## Use

Tools: the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, and the IHP SG13G2 kit in `$PDK_ROOT`.
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sensor view check, pad table, `signoff run --only lock,design,bench,coverage` beside the flow through placement with its constraint and floorplan checks, `signoff run --early` on the placed database |
| `make signoff` | the chip to GDS and its hand-off views, then its `signoff run` and own checks, the gate-level runs and netlist checks beside the sign-off command (flow-28 and signoff-11 took 2 h 58 min on 8 threads) |
| `make final`, `make gds`, `make views` | the routed database, the GDS with seal ring and fill, and the hand-off views in `build/wre_chip/views/` (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes at three corners, the sensor's views, the pad table), described in `doc/integration.rst` |
| `make check-views` | reads every hand-off view back in the tool that consumes it |
| `make pad-doc`, `make check-pad-doc` | writes the specification's pad table from `flow/pad_table.csv`, or checks the two agree |
| `make check-floorplan-final` | keep-out, sensor supply, pad order, macros, supplies, utilization and routing layers of the routed database |
| `make scan-shift`, `make check-reset-x`, `make check-reset-x-netlist`, `make check-latency` | scan chains in Icarus, four-state reset check of the RTL and of both netlists, update latency over 48 clock phases |
| `make check-host-crossing`, `make check-sram-reset` | host reset against a streaming host with the update FIFO's write pointer late (Icarus), and the SRAM macros' inputs when `rst_n` falls between clock edges (Verilator) |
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
