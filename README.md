# Rustenburg-WRE

Rustenburg-WRE is an ARINC 661 widget-tree rasterization engine for a cockpit display computer, built as
a full chip in the IHP SG13G2 process. Once per display frame it walks a tree of up to 1,024 widgets in
layer order and sends the raster chip one 128-bit primitive record for every panel, glyph, line, bar and
needle, each with its resolved scissor rectangle. The core runs at 115.2 MHz with twelve SRAM macros, a
temperature and supply sensor and a ring of 65 pads. The interface, architecture and floorplan are in
`doc/` (reStructuredText).

![Routed layout](doc/layout.png)

The routed chip of release 1.2 (run eco-02, `make layout-picture` on the ECO's build): node SRAMs along the north edge
with the lower row split to open the node channel to the south, parameter SRAMs on the west edge, the
output FIFO behind the raster pads on the south (interface) edge, and the sensor with its keep-out in
the north-west corner.

## Release 1.2

Release 1.2 is commit 4afd069: release 1.1's RTL, constraints and flow, unchanged, with the fine delay
stage added to the output path as a functional ECO on release 1.1's routed database (chip
specification, Fine delay stage as an ECO). At that commit the RTL, bench, constraints and check
changes were patches in `eco/`, applied to a copy of the sources, and the ECO's stages ran on release
1.1's routed database with a sign-off configuration of their own (same locked limits, a frozen table
against release 1.1's database, own goals). The patches are now applied to the sources, and
`runs/releases.md` gives the commands that rebuild release 1.2 from its own commit.

Its closing run, eco-02 (`runs/eco-02.rst`), is one `make signoff` on a fresh clone of 4afd069 with an
empty build folder and an empty HOME: release 1.1 rebuilt to the last digit (flow-21's layout) and
signed off at 8 threads, while the ECO and its sign-off ran beside it at 8 threads; 3 h 52 min in all.
`signoff run --release` ran once on the same ECO build (release-03). The commits after 4afd069 change
records, documents and an analysis script, add to `make signoff` the ECO's view, sensor arc,
latency, IR and power steps, which ran on eco-02's build as separate steps with the same commands (runs
views-03 and eco-02), and give the ECO's gate-level check a time limit of 900 s a run; every file that
the flow, the ECO, the bench and the checks read is that of 4afd069.

**Verdict: SIGNOFF OPEN** on the ECO configuration, open only on the four `tool:` rows (gatesim, power,
IR, routing top_layer), with record 17 of 17 figures within 2% of eco14's. release-03 gives SIGNOFF
FAIL on those four rows alone, 27 checks passed, DRC and LVS among them. Release 1.1's configuration in
the same run: SIGNOFF OPEN, 26 checks passed, the same four `tool:` rows open. Three own checks fail on
listed items: `check-raster-window` and `io-timing` (the slow corner's drift and fine-tap rows) and
`check-floorplan-final` (utilization); the ECO's `check-gatesim` failed on 7 runs that hit their time
limit, which pass with a longer one (gatesim-02).

| Target (requirements) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.6806 ns), setup at the slow corner | met: +0.003 ns (node SRAM read into the update hazard's read word, as in release 1.1); typical and fast met | eco-02 |
| hold at the fast corner, 50 ps uncertainty | met in both modes at every corner, worst +0.055 ns | eco-02 |
| raster data 1.0 to 4.5 ns after each forwarded edge | met at every corner's calibrated code (slow 3/6 +0.164 / +0.337 ns, typical 6/1 +0.565 / +0.500, fast 9/2 +0.610 / +0.619), one count of drift and 5% of the count; at the slow corner 5% with one count of drift misses setup by 0.012 ns and fine taps 0 to 2 of coarse tap 3 miss hold (-0.234 ns worst) | eco-02, `check-raster-window` |
| host input delay 9 ns max, 2 ns min; SPI 40% each way | met at the slow and fast corners in both modes: host inputs +9.726 / +1.169 ns at the slow corner, SPI inputs +24.872 / +0.727 | `make io-timing`, eco-02 |
| sensor arcs closed at both corners against the team's Liberty | met: every arc of the 15 sensor pins in both modes, both sensor views read; worst hold +0.040 ns (`result[3]`) | `make sensor-arcs`, eco-02 |
| I/O timing reports | every port group met at the slow and fast corners in both modes, but the raster window's slow rows above | `make io-timing`, eco-02 |
| output 12.5 million records per second | 12.5 records per us, on the RTL and on the synthesized and routed netlists | eco-02 bench, `check-gatesim` |
| walker one node every 2 core cycles | 2.0 cycles per node | eco-02 bench, `test=walk` |
| update to parameter memory within 12 core cycles | 5.35 to 6.17 core cycles over 48 clock phases | `make check-latency`, eco-02 |
| about 31,000 standard cells, `STACK_DEPTH` 12 to 24 | 26,213 after synthesis at 24; 35,051 placed and routed | eco-02 |
| core utilization 52% | 54.0% routed; the floorplan check allows 52% | `check-floorplan-final`, eco-02 |
| core long side from the interface pads | core 2,620.8 x 1,549.8 um, die 3,361 x 2,291 um (7.70 mm2, the locked outline) | eco-02 |
| full scan, at most 8 chains, no mixed domains | 8 chains (5 core_clk of 1,033 to 1,040, host_clk 268, out_clk 524, spi_sclk 117); all 8 shift over 2,088 cycles | `make scan-shift`, eco-02 |
| scan mode timing | setup and hold met at every corner, worst hold +0.055 ns | eco-02 |
| signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2 | signal wires on Metal2 to Metal5; the command counts the 41 signal ports on the bond pads' TopMetal2 as routing (a `tool:` row) | eco-02 |
| seal ring and fill | in the GDS; the kit's density rules pass | eco-02 |
| static IR drop within 3% per rail | VDD 8.45 mV (0.78%), VSS 6.89 mV (0.64%) at the workload's activity, slow corner | `make check-ir`, eco-02 |
| DRC, LVS | both pass: the kit's DRC with its extra and density rules, LVS 31 of 31 items | eco-02, release-03 |
| mutants 85% (70% in control logic), coverage 90% lines and branches | 28 of 30 and 19 of 20 (93.3%, 95%); lines 99.5%, branches 98.9% (the calibration position's two clamps, which the release's S and B never reach, are new among the uncovered) | eco-02 |

Release 1.1 (commit 1145456, flow-21, signoff-08) and earlier releases are kept in `runs/releases.md`.

## Open items

- Raster window at the slow corner (`check-raster-window`, `io-timing`): release 1.2 meets every case at the typical and fast corners, and at the slow corner the calibrated code, one count of drift and 5% of the count; 5% with one count of drift misses setup by 0.012 ns (count 32, code 4/2), and fine taps 0 to 2 of coarse tap 3, which only an override reaches, miss hold by up to 0.234 ns (eco-02). The slow corner's fine line runs up to 0.060 ns behind the ratio of six fine steps to a coarse step, and its window is narrower than one coarse step; no slope and offset meet both the window and the tap check's 0.020 ns residual on this layout (`eco/calibration_scan.py`, eco-02). Attempts, each with its record: the output columns (columns-01, release 1.1: one tap of drift misses by 0.259 ns), the fine stage in a full placement (fine-01: met, but `core_clk` setup missed by 0.059 ns), the fine stage as an ECO with three calibration fits (eco-01: eco12b, eco13, eco14) and the slope and offset scan (eco-02).
- Routed utilization 54.0% against 52% (eco-02; 53.7% in release 1.1, flow-21), after four attempts on release 1.1 (area-01a to area-01c, area-02); scan replacement alone adds 87,454 um2, and the ECO 13,813 um2.
- Node SRAM read into the read word: +0.003 ns (flow-21 and eco-02); fixing its registers at their pins held +0.052 and +0.087 ns in two layouts and -0.059 ns in a third (node-01).
- Sensor output hold at the fast corner: +0.047 ns here, -0.009 ns in one trial layout (node-01); a delay cell at each sensor output moved it off the worst list but left the sensor's `done` pin driving 194 fF (sensor-01, branch `sensorhold`).
- The reset trees and smaller scan enable leaves (area-02) met every slack item in flow-22 but broke one SRAM input slew, two clock pin slews and the sensor arcs' hold there (-0.017 ns), so they are not in this release (flow-22).
- Gate-level, power and IR runs of the sign-off command stop on its flattening of the kit's analog pad model (`tool:` rows); `check-gatesim`, `make power` and `check-ir` stand in. In eco-02 the ECO's `check-gatesim` failed on 7 routed-netlist runs of `output_path` and `reset_cycles` that stopped at the 300 s limit; the same 8 runs pass in 334 to 423 s (gatesim-02), and `make signoff` now allows 900 s.
- The command counts the 41 signal ports on the bond pads' TopMetal2 as routing above Metal5 (`tool:` row); no signal wire runs there.
- The hand-off timing models and SPEF come from the flow's own extraction and leave out the 5% derate (views-02).
- The command reads one sensor view per corner; `make sensor-arcs` reads both at each corner.
- Two coverage branches and three mutants have no test that a legal input reaches in a short run (runs/mutants.rst); release 1.2 adds the calibration position's two clamps, which its S = 32 and B = -87 never reach (eco-02).
- The units are placed by the timing-driven placer, not in the regions that the floorplan first planned; the specification's floorplan now gives the places as built (flow-21).

## Own checks

The sign-off command does not measure these targets, or stops before it does. Each script was seen to
fail once on a bad input, as its run record says.

| Check | Release 1.2, eco-02 | Release 1.1, flow-21 |
|---|---|---|
| four-state reset (`make check-reset-x`) | pass: 5,780 to 6,270 checks a run of 74 control signals, none X or Z | the same |
| update latency (`make check-latency`) | pass: 5.35 to 6.17 core cycles, limit 12 | the same |
| scan shift (`make scan-shift`) | pass: 8 of 8 chains over 2,088 cycles | pass over 2,078 cycles |
| calibrated taps (`make check-taps`) | pass: replica counts 29, 47 and 72 give codes 3/6, 6/1 and 9/2, within 0.020 ns of the balance | pass: counts 15, 25 and 37 pick taps 4, 7 and 10 |
| raster window (`make check-raster-window`) | fail (listed): slow corner 5% with drift -0.012 ns, slow fine taps 0 to 2 hold -0.234 ns worst; typical and fast meet | fail (listed): slow taps 3 and 5 and typical tap 8 miss |
| floorplan (`make check-floorplan-final`) | fail (listed) on 1 of 21: utilization 54.0%; keep-out, analog supply, pad order, macros, grid and routing layers pass | fail (listed): 53.7% |
| sensor arcs (`make sensor-arcs`) | pass: worst hold +0.040 ns (`result[3]`) | pass: +0.025 ns (`result[8]`, fast corner) |
| port timing (`make io-timing`) | fail (listed) on the slow raster rows alone | fail (listed) on the drift taps alone |
| pad table (`make check-pad-doc`), hand-off views (`make check-views`) | pass (views-03 for the ECO's views) | pass |
| static IR drop (`make check-ir`) | pass: VDD 8.45 mV, VSS 6.89 mV, limit 3% | pass: 8.31 and 6.80 mV |
| power (`make power`) | VDD 25.9 mW (24.0 mA) at the slow corner, 32.4 mW (27.0 mA) at typical; IOVDD 14.0 mA | VDD 25.3 mW (23.5 mA), 31.6 mW (26.4 mA) |
| gate-level runs (`make check-gatesim`) | fail (listed): 89 of 96; 7 routed-netlist runs of `output_path` and `reset_cycles` stopped at the 300 s limit, and the 8 pass in 334 to 423 s with a longer limit (gatesim-02) | pass: 96 of 96 runs on the synthesized and routed netlists |

## Use

Tools: the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, and the IHP SG13G2 kit in `$PDK_ROOT`.
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sensor view check, pad table, `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its constraint and floorplan checks, `signoff run --early` on the placed database |
| `make signoff` | the chip to GDS and its hand-off views, then its `signoff run` and own checks (eco-02, which also ran release 1.2's ECO beside release 1.1, took 3 h 52 min on 8 threads a side, most of it in the kit's DRC) |
| `make final`, `make gds`, `make views` | the routed database, the GDS with seal ring and fill, and the hand-off views in `build/wre_chip/views/` (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes at three corners, the sensor's views, the pad table), described in `doc/integration.rst` |
| `make check-views` | reads every hand-off view back in the tool that consumes it |
| `make pad-doc`, `make check-pad-doc` | writes the specification's pad table from `flow/pad_table.csv`, or checks the two agree |
| `make check-floorplan-final` | keep-out, sensor supply, pad order, macros, supplies, utilization and routing layers of the routed database |
| `make scan-shift`, `make check-reset-x`, `make check-latency` | scan chains in Icarus, four-state reset check, update latency over 48 clock phases |
| `make check-taps`, `make check-raster-window`, `make raster-budget` | calibrated taps against the layout's replica, the raster window at each tap and its neighbours, and its budget stage by stage |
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
