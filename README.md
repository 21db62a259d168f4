# Rustenburg-WRE

Rustenburg-WRE is an ARINC 661 widget-tree rasterization engine for a cockpit display computer, built as
a full chip in the IHP SG13G2 process. Once per display frame it walks a tree of up to 1,024 widgets in
layer order and sends the raster chip one 128-bit primitive record for every panel, glyph, line, bar and
needle, each with its resolved scissor rectangle. The core runs at 115.2 MHz with twelve SRAM macros, a
temperature and supply sensor and a ring of 65 pads. The interface, architecture and floorplan are in
`doc/` (reStructuredText).

![Routed layout](doc/layout.png)

The routed chip of release 2.1's sources (run flow-31, `make layout-picture` on its build), with the spare cells
drawn in white: node SRAMs along the north edge with the lower row split to open the node channel to
the south, parameter SRAMs on the west edge, the output FIFO behind the raster pads on the south
(interface) edge with the raster columns and the calibration replica in the strip between them, and
the sensor with its keep-out in the north-west corner.

## Release 2.1 candidate

This checkout holds release 2.1's sources, a full-layer revision of release 2.0 that makes room in
the raster window at the slow corner (chip specification, Output path). The calibration's replica is
240 `sg13g2_dlygate4sd1_1`, sampled at taps 64 to 239, where release 2.0 had 96 `sg13g2_dlygate4sd3_1`,
so one count moves the position by 35/256 of a coarse step, 0.028 ns at the slow corner instead of
0.078 ns. The count is 8 bits (`DELAY_CTRL[23:16]`), the position 18 bits, and the sampled cells stand
at a quarter of the sample registers' pitch so that every tap carries the same load. The calibration
is p = 35 c + 37 (interface specification, Delay calibration). The plan's review gave design review
rows W8 to W14 (review-02).

Its closing run, flow-31 (flow) and signoff-13 (sign-off step), is one `make signoff` on a fresh clone
of commit 0b163f9 with an empty build folder and an empty HOME, on 8 threads, from 17:57. The flow took
2,925 s and the sign-off command 4,570 s.

**Verdict: SIGNOFF FAIL** in signoff-13, so release 2.1 is not cut and release 2.0 below stays the
current release. Besides the four `tool:` rows only the record check fails: the committed record still
held release 2.0's figures, and the replica's 80 further sample registers raise the excepted endpoints
by 5.8% (3,132 against 2,960). `runs/signoff.csv` now holds flow-31's figures (record-31). 24 checks pass,
DRC and LVS among them. Setup is +0.058 ns and hold +0.068 ns, both above release 2.0's +0.016 and
+0.057 ns.

The raster window is met at every corner: every count from 5% below less one to 5% above plus one and
both fine taps keep slow +0.144 / +0.123 ns (setup / hold), typical +0.352 / +0.317 and fast
+0.421 / +0.439, where release 2.0 missed the slow corner by 0.003 ns. `io-timing` passes. The tap check
fails: the layout's replica counts 85, 134 and 202 where the constraints time 86, 134 and 203 (the same
codes), and the slow position lies 0.0246 ns from its balance against the 0.020 ns allowed. The counts
and the slow balance moved between flow-30, to which S and B were fitted, and flow-31, since the tie
cells' values change the flow's timing and so the placement. A refit to flow-31 (B = -76) missed setup
by 0.037 ns on a node SRAM read path (flow-32). A refit of one tie cell (B = -53) kept setup at
+0.027 ns, but its counts moved to 85, 133 and 201 and its fast position lies 0.0210 ns from the
balance (flow-33). Utilization is 54.3% (54.1% without the spares).

The hand-off views were made and read back in the closing run. `signoff run --release` was not run,
since the closing run did not pass. The commits after 0b163f9 change records, documents, the figures
record, the pending list and the way the placement-stage floorplan check in CI reports a listed miss;
the flow's inputs are those of 0b163f9.

| Figure | Release 2.1 sources, flow-31 / signoff-13 | Release 2.0, flow-28 / signoff-11 |
|---|---|---|
| setup at the slow corner, hold at the fast corner | +0.058 ns, +0.068 ns | +0.016 ns, +0.057 ns |
| raster window, slow corner, 5% and one count of drift | met: +0.144 / +0.123 ns | missed by 0.003 ns |
| raster window, typical and fast | met: +0.317 and +0.421 ns at worst | met: +0.250 and +0.344 ns |
| tap check | fail: counts one off at slow and fast, slow residual -0.0246 ns | pass |
| synthesis cells, routed cell area | 26,988, 717,994 um2 | 26,523, 710,136 um2 |
| utilization | 54.3% (54.1% without spares) | 54.1% (53.9%) |
| DRC, LVS | pass, 31 of 31 | pass, 31 of 31 |
| mutants, coverage | 28 of 30 and 19 of 20; lines 99.66%, branches 99.05% | 28 of 30 and 19 of 20; 99.66%, 99.06% |

## Release 2.0

Release 2.0 is commit 934378c, a full-layer revision of release 1.2. Release 1.2's fine delay stage,
an ECO on release 1.1's layout, is now in the sources and built by the normal flow, and the output
path is redesigned at its cause (chip specification, Output path). The delay line is built from
`sg13g2_buf_1` in pairs: 32 coarse taps of about 0.21 ns at the slow corner and a fine stage of one
buffer. A coarse step of release 1.2's delay cell (0.617 ns) was wider than the slow corner's window,
and the shorter delay cells fall 12% slower than they rise (flow-24). The calibration rounds
p = 96 c + 134 to half a coarse step. The flow also:

- fixes the node SRAM's read word registers at their pins;
- fixes hold cells beside the sensor's output pins;
- builds the reset trees by location and splits clock leaves wider than 300 um (flow-23);
- adds 376 spare cells in 28 clusters and three clock groups (spares-01; chip specification, Spare
  cells).

`DELAY_CTRL` changes its fields (interface specification, Delay calibration). Each reset
synchronizer's test-mode bypass is a kit mux, so entering test mode no longer pulses a reset (design
review, row G1; flow-27).

Its closing run, flow-28 (flow) and signoff-11 (sign-off step), is one `make signoff` on a fresh clone
of 934378c, with an empty build folder and an empty HOME, on 8 threads, from 09:35. The flow took
2,594 s and the sign-off command 4,475 s. The netlist and DEF are byte for byte those of flow-27, whose
figures `runs/signoff.csv` records. `signoff run --release` ran once on flow-27's build (release-05).
The commits after 934378c up to d1a8536 change records, documents, open items and the ECO stages (eco-04), which the chip's build does not use; from 775d60e on, the sources are release 2.1's.

**Verdict: SIGNOFF OPEN** in signoff-11, so release 2.0 is not signed off: 26 checks passed, DRC and LVS among them, and record 17 of
17. Only the four `tool:` rows are open: gatesim, power, IR and routing top_layer. release-05 gives
SIGNOFF FAIL on those four rows alone, with 26 checks passed. Own checks: the gate-level runs pass
96 of 96, and the tap check passes at every corner. Three own checks fail on listed items:

- `check-raster-window`: at the slow corner, one row misses by 0.003 ns;
- `io-timing`: the same raster row;
- `check-floorplan-final`: utilization.

| Target (requirements) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.6806 ns), setup at the slow corner | met: +0.016 ns; typical and fast met | signoff-11 |
| hold at the fast corner, 50 ps uncertainty | met in both modes at every corner, worst +0.057 ns | signoff-11 |
| raster data 1.0 to 4.5 ns after each forwarded edge | met at each corner's calibrated code and at every count from c - 1 to c + 1 and from 5% below to 5% above, and at both fine taps: slow +0.117 / +0.127 ns, typical +0.323 / +0.314, fast +0.402 / +0.434. With 5% and one count of drift together, typical and fast are met (+0.250, +0.259 and +0.344, +0.396 ns) and the slow corner misses setup by 0.003 ns at count 33, code 13/0 (hold +0.027 ns) | `check-raster-window`, signoff-11 |
| host input delay 9 ns max, 2 ns min; SPI 40% each way | met: every port group meets its budget in both modes at every corner; the report's raster rows carry the window's slow miss | `make io-timing`, signoff-11 |
| sensor arcs closed at both corners against the team's Liberty | met: every arc of the 15 sensor pins in both modes, both sensor views read; worst hold +0.139 ns (`channel`) | `make sensor-arcs`, signoff-11 |
| output 12.5 million records per second | 12.5 records per us, on the RTL and on the synthesized and routed netlists | signoff-11 bench, `check-gatesim` |
| walker one node every 2 core cycles | 2.0 cycles per node | signoff-11 bench, `test=walk` |
| update to parameter memory within 12 core cycles | 5.35 to 6.17 core cycles over 48 clock phases | `make check-latency`, signoff-11 |
| about 31,000 standard cells, `STACK_DEPTH` 12 to 24 | 26,523 after synthesis at 24; 35,913 instances routed | signoff-11, `make check-views` |
| core utilization 52% | 54.1% routed, 53.9% without the 8,295 um2 of spare cells and their ties; the floorplan check allows 52% | `check-floorplan-final`, signoff-11 |
| core long side from the interface pads | core 2,620.8 x 1,549.8 um, die 3,361 x 2,291 um (7.70 mm2, the locked outline) | signoff-11 |
| full scan, at most 8 chains, no mixed domains | 8 chains (5 core_clk of 1,034 to 1,036, host_clk 268, out_clk 518, spi_sclk 117); all 8 shift over 2,080 cycles | `make scan-shift`, signoff-11 |
| scan mode timing | setup and hold met at every corner | signoff-11 |
| signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2 | signal wires on Metal2 to Metal5; the command counts the 41 signal ports on the bond pads' TopMetal2 as routing (a `tool:` row) | signoff-11 |
| seal ring and fill | in the GDS; the kit's density rules pass | signoff-11 |
| static IR drop within 3% per rail | VDD 8.47 mV (0.78%), VSS 5.76 mV (0.53%) at the workload's activity, slow corner | `make check-ir`, signoff-11 |
| DRC, LVS | both pass: the kit's DRC with its density rules, LVS 31 of 31 items | signoff-11, release-05 |
| mutants 85% (70% in control logic), coverage 90% lines and branches | 28 of 30 and 19 of 20 (93.3%, 95%); lines 99.66%, branches 99.06% | signoff-11 |

Release 1.2 (commit 4afd069, eco-02), release 1.1 and earlier releases are kept in `runs/releases.md`.
That file gives the commands that rebuild release 1.2 from its commit, and the first closing run of
release 2.0's sources (flow-26, commit 9114a9e).

## Open items

- Release 2.1's closing run (signoff-13) fails the record check alone besides the four `tool:` rows, since the committed record held release 2.0's figures; it now holds flow-31's (record-31). A new closing run is needed to cut release 2.1.
- Tap check on release 2.1's sources (`check-taps`, flow-31): the constraints time counts 86, 134 and 203 where the layout counts 85, 134 and 202, with the same codes, and the slow corner's position lies -0.0246 ns from its balance against 0.020 ns (typical -0.0194, fast -0.0196). S and B were fitted to flow-30, and the tie cells' new values moved the slow balance by 0.012 ns and two counts by one. The refit to flow-31 (B = -76, flow-32) missed setup by 0.037 ns on a node SRAM read path, whose margin is +0.058 ns on flow-31 and +0.016 ns in release 2.0. A one-tie refit (B = -53, flow-33) met setup (+0.027 ns) and counted 85, 133 and 201, with the fast position 0.0210 ns from its balance. A count sits within a fraction of a cell of the sampling edge, so the check's equality of the constraints' count with the layout's holds only by chance after a refit; the next step is a build on which both the counts and the residuals are met, and then a closing run of exactly that commit. The raster window itself is met with at least +0.123 ns at every corner of flow-31.
- Raster window of release 2.0 at the slow corner (`check-raster-window`, `io-timing`): with 5% of the count and one count of drift together, count 33 takes code 13/0 and misses setup by 0.003 ns (flow-28). The same code gave +0.007 ns on flow-25 and +0.002 ns on flow-26, so a layout change of a few picoseconds decides the sign. The slow coarse steps near the balance are uneven (0.219 to 0.251 ns). No offset that passes the tap check moves count 33 to code 12/1. The budget there has no room (chip specification, Output path). Attempts, each with its record: the output columns (columns-01), the fine stage in a full placement (fine-01), the fine stage as an ECO (eco-01, eco-02), a line of short delay cells (flow-24) and the buffer line with two fits of its offset (flow-25 to flow-28). Three and more well-founded attempts have missed this target, so it stays listed with its best figure and cause, and the release goes on from the best routed database, flow-28's. The best figure on a layout that passes the tap check is -0.003 ns (flow-27, flow-28); flow-26 met this row with +0.002 ns but missed the tap check by 0.3 ps. Release 2.1's sources, whose replica of `sg13g2_dlygate4sd1_1` counts 2.6 times finer, meet this row with +0.123 ns (flow-31).
- Routed utilization 54.3% against 52%, 54.1% without the spare cells (flow-31; 54.1% in release 2.0, 53.7% in release 1.1). Release 2.1's replica and sample registers add 7,928 um2 of synthesized cells, so the placed utilization is 52.05% and its floorplan check in CI lists the miss (`signoff/pending`, row check-floorplan). Four attempts on release 1.1 are recorded (area-01a to area-01c, area-02). Scan replacement alone adds 87,454 um2.
- Calibration clamps: with S = 35 and B = -37 the upper clamp is reached from count 232, and the count's own clamps, 64 and 240, by the bench's replica delays (bench-10). The lower clamp (p < 0) cannot be reached by any count, since p is at least 2,277, so its lines stay uncovered.
- The count's priority over 176 samples has no bench case with a bubble, since the stand-in cells cannot make one (design review W11). The 18-bit position of W12 is not exercised at S and B beyond the release's, whose positions end at 8,437.
- Gate-level, power and IR runs of the sign-off command stop on its flattening of the kit's analog pad model (`tool:` rows, tried again in signoff-12 with the same result); `check-gatesim`, `make power` and `check-ir` stand in.
- The command counts the 41 signal ports on the bond pads' TopMetal2 as routing above Metal5 (`tool:` row); no signal wire runs there.
- The bench's runs take about 337 s in all against the design file's 40 s, since every line buffer and replica cell has a stand-in process (signoff-13). Mutants then take about an hour, so `make ci` runs lock, design, bench and coverage, and `make signoff` runs the mutants.
- The hand-off timing models and SPEF come from the flow's own extraction and leave out the 5% derate (views-02). The command reads one sensor view per corner; `make sensor-arcs` reads both at each corner.
- Two coverage branches and three mutants have no test that a legal input reaches in a short run (runs/mutants.rst).
- The general ECO stages ran end to end in eco-04 (base flow-26, change = this release's synthesis): equivalence of the RTL with the ECO's routed netlist passes, and the route is clean. The patch now adds a named cell that changes master (a tie cell) anew under its RTL name, and keeps a buffer tree whose loads all change, moving only its root's loads (the five reset trees: 226 pins reconnected where eco-03 had 6,038). Setup misses by 0.043 ns on two node SRAM address endpoints, because the detailed router drew clock trunks of the base longer (64 clock nets over 2 fF, up to 26 fF). Routing those nets again drew them longer still, and holding the clock nets as special wiring left 2,442 spacing violations and a router crash (eco-04). DRC, LVS and the bench were not run on the ECO build. The stages add the patch's gates as new cells; mapping a change onto the spare cells for a metal-only fix is not built (chip specification, Spare cells in the checks).
- The sign-off equivalence compares the netlists only with `test_mode` and `scan_enable` low. Test-mode logic is covered by the gate-level `test=spi` run and by scan shift (design review, row G1).

## Own checks

The sign-off command does not measure these targets, or stops before it does. Each script was seen to
fail once on a bad input, as its run record says.

| Check | Release 2.1 sources, flow-31 | Release 2.0, flow-28 |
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
| gate-level runs (`make check-gatesim`) | pass: 96 of 96 in 7,379 s, the longest (`output_path`) 512 s of the 1,800 s limit | pass: 96 of 96, the longest 654 s |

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
