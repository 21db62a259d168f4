# Rustenburg-WRE

Rustenburg-WRE is an ARINC 661 widget-tree rasterization engine for a cockpit display computer, built as
a full chip in the IHP SG13G2 process. Once per display frame it walks a tree of up to 1,024 widgets in
layer order and sends the raster chip one 128-bit primitive record for every panel, glyph, line, bar and
needle, each with its resolved scissor rectangle. The core runs at 115.2 MHz with twelve SRAM macros, a
temperature and supply sensor and a ring of 65 pads. The interface, architecture and floorplan are in
`doc/` (reStructuredText).

![Routed layout](doc/layout.png)

The picture is the routed chip of run flow-12 (`make final`): node SRAMs along the north edge, the
lower row split to open the node channel to the south, parameter SRAMs on the west edge, the output
FIFO behind the raster pads on the south (interface) edge, and the sensor with its keep-out in the
north-west corner.

## Status

The chip is routed, filled and streamed to GDS with its seal ring. The latest layout is flow-12, built
from a fresh clone of commit a4f4a0d, and signoff-04 ran the sign-off command on it: every check but DRC
and LVS in one run, DRC and LVS in a second, and the project's own checks after them. The design is
**not signed off**: signoff-04's verdict is SIGNOFF FAIL, with 21 checks passed, DRC and LVS among them, and every failing item
stands in `signoff/pending` with its figure and below. Release 1.0 is not made yet, and
`signoff run --release` has not run. The commits after a4f4a0d change the clock gates' trees and the SRAM
tie cells (area-01, judged at global route) and have not been through a routed run.

| Target (requirements) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.6806 ns), setup at the slow corner | -0.236 ns on 3 of 12,789 endpoints (node SRAM reads into the update hazard's read word and the walker's node word); typical and fast met | signoff-04 |
| hold at the fast corner, 50 ps uncertainty | met in both modes at every corner, worst +0.017 ns (sensor `result[3]` at the fast corner) | signoff-04 |
| raster data 1.0 to 4.5 ns after each forwarded edge | fast corner met at its calibrated tap 10 (+0.047 ns); slow -0.889 ns at tap 4, typical -0.412 ns at tap 7; the drift tap 11 misses at the fast corner | signoff-04, `check-raster-window` |
| host input delay 9 ns max, 2 ns min; SPI 40% each way | met at the slow and fast corners in both modes: host inputs +9.593 / +1.164 ns at the slow corner, SPI ports met by over 11 ns of setup (sdc check passes) | signoff-04, `make io-timing` |
| sensor arcs closed at both corners against the team's Liberty | every arc met but the hold of `result[3]` at the fast corner, -0.005 ns with both sensor views read (+0.017 ns in the sign-off command, which reads the fast view) | signoff-04, `make sensor-arcs` |
| I/O timing reports | every port group met at the slow and fast corners in both modes but the raster outputs (slow -0.938 ns at tap 4) | signoff-04, `make io-timing` |
| output 12.5 million records per second | 12.5 records per us, on the RTL and on the synthesized and routed netlists | signoff-04 bench, `check-gatesim` |
| walker one node every 2 core cycles | 2.0 cycles per node | signoff-04 bench, `test=walk` |
| update to parameter memory within 12 core cycles | 5.35 to 6.17 core cycles over 48 clock phases | `make check-latency`, signoff-04 |
| about 31,000 standard cells, `STACK_DEPTH` 12 to 24 | 25,429 after synthesis (23,281 without buffers and ties) at 24; 36,654 placed and routed | signoff-04 |
| core utilization 52% | 54.5% routed (flow-12); 53.25% at global route with the gated clock trees and shared ties of area-01b | signoff-04, area-01 |
| core long side from the interface pads | core 2,620.8 x 1,549.8 um, die 3,361 x 2,291 um (7.70 mm2, the locked outline) | signoff-04 |
| full scan, at most 8 chains, no mixed domains | 8 chains (5 core_clk of 1,031 to 1,037, host_clk 268, out_clk 471, spi_sclk 117); all shift | `make scan-shift`, own-02 |
| scan mode timing | setup and hold met at every corner (worst hold +0.017 ns at the fast corner) | signoff-04 |
| signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2 | signal wires on Metal2 to Metal5, none on TopMetal1 or TopMetal2; the command counts the 41 signal ports, which sit on the bond pads' TopMetal2, as routing (a `tool:` row) | signoff-04, power-01 |
| seal ring and fill | in the GDS; the kit's density rules pass | signoff-04 |
| static IR drop within 3% per rail | VDD 8.88 mV, VSS 7.52 mV at the slow corner by the own check; the command's IR check stops in its netlist flattening (a `tool:` row) | `make check-ir`, signoff-04 |
| DRC, LVS | both pass on flow-12's layout: the kit's DRC with its extra and density rules, 0 markers but the 928 where a bond pad meets its I/O cell, which the command does not count (100 minutes); LVS 31 of 31 items (24 minutes) | signoff-04 |
| mutants 85% (70% in control logic), coverage 90% lines and branches | 28 of 30 and 19 of 20 (93.3%, 95%); lines 99.9%, branches 99.2% | signoff-04 |

## RTL freeze

The RTL is frozen from this version on. Synthesis gives 25,388 standard cells (23,600 without buffers
and ties, 6,025 flip-flops) and 460,543 um2 of standard cells without buffers at `STACK_DEPTH` = 24. With 1,437,346 um2 of SRAM, the
50,000 um2 sensor and a growth allowance of 1.35 for scan, clock trees and repair, 52% utilization sets
the core to 2,620.8 x 1,549.8 um, the long side from the 34 interface pads. The core height is now fixed
in the Makefile (`CORE_HEIGHT`), so later netlists no longer move the outline. A later RTL change needs
a reason from a report, a review or a failing test, and coverage is held to its bar in CI.

## Use

Tools: the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, and the IHP SG13G2 kit in `$PDK_ROOT`.
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sensor view check; pad table of the specification against the flow's; `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its constraint and floorplan checks; `signoff run --early` on the placed database |
| `make signoff` | rebuilds the chip to GDS and the hand-off views, runs `signoff run` in full and the checks below; the flow takes about an hour on 8 threads and the sign-off command 96 minutes more, most of it in the kit's DRC (signoff-03) |
| `make final`, `make gds`, `make views` | the flow to the routed database, the GDS with seal ring and fill, the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes at three corners, the sensor's views and the pad table) in `build/wre_chip/views/` |
| `make check-views` | reads every hand-off view back in the tool that consumes it: netlist, Liberty, SPEF and SDC in OpenSTA, the LEF in OpenROAD against the GDS in KLayout, the sensor's views |
| `make pad-doc`, `make check-pad-doc` | writes the specification's pad table from `flow/pad_table.csv`, or fails when the two differ or the interface edge leaves the predecessor's order |
| `make check-floorplan-final` | keep-out, sensor supply, pad order against `flow/pad_table.csv`, macros, supplies, utilization and routing layers of the routed database |
| `make scan-shift` | shifts a pattern through all eight scan chains of the placed netlist in Icarus |
| `make check-reset-x` | four-state Icarus run: no control output is unknown after reset |
| `make check-latency` | an update's latency from its last byte at the pad to the parameter write, over 48 clock phases |
| `make check-taps`, `make check-raster-window` | the constraints' calibrated taps against the layout's replica, and the raster window at each tap and its neighbours |
| `make sensor-arcs`, `make io-timing` | the sensor's interface arcs, and every port's timing with a summary by port group, at the slow and fast corners in both modes |
| `make raster-budget` | the worst raster setup and hold paths at each corner's calibrated tap, stage by stage, and what each stage and derate takes from the window |
| `make check-ir` | static IR drop of the core grid's VDD and VSS at the bench workload's activity, fed at the supply pads |
| `make power` | power by group and supply current per rail at the bench workload's activity, at the slow and typical corners on the sign-off extraction |
| `make check-gatesim` | the bench's runs on the synthesized and routed netlists in Verilator, from three random start states and all ones |
| `make fit-layer-rc` | fits the estimation stages' layer RC (`flow/layer_rc.tcl`) to the last routed database and its extraction |
| `make model` | the two Murphi models of the update ordering rules |

The flow's stages rerun when the content of their inputs or settings changes, thread count included, so
the flow is run with `THREADS=8` to repeat a result, and every make call of `make signoff` passes
it on. `BUILD=` selects another build folder, and `signoff run -D build=...` judges it.
`build/` may be a link to a cache folder.

## Own checks

The sign-off command does not measure these targets, or stops before it does (gate-level runs, power,
IR drop). Each script was seen to fail once on a bad input, as its run record says.

| Check | Result | Run |
|---|---|---|
| four-state reset check (`make check-reset-x`) | pass: 5,780 to 6,270 checks a run of 74 control signals, none X or Z; the check's folder dependence was a wide `$isunknown` in the bench (reset-x-01) | reset-x-01 |
| update latency (`make check-latency`) | pass: 5.35 to 6.17 core cycles, limit 12 | signoff-04 |
| scan shift (`make scan-shift`) | pass: 8 of 8 chains over 2,082 cycles | signoff-04 |
| calibrated taps (`make check-taps`) | pass: the layout's replica picks taps 4, 7 and 10, as the constraints time them | signoff-04 |
| raster window with drift (`make check-raster-window`) | fail: no tap meets the window at the slow and typical corners; fast taps 9 and 10 pass, tap 11 misses by 0.222 ns | signoff-04 |
| floorplan (`make check-floorplan-final`) | fail on one of 21 checks: the routed utilization is 54.5% against the 52% that the check allows; keep-out, analog supply, pad order, macros, grid and routing layers pass | signoff-04, views-01 |
| sensor arcs (`make sensor-arcs`) | fail: the hold of `result[3]` at the fast corner misses by 0.005 ns; the other 14 pins meet in both modes at both corners | signoff-04 |
| port timing (`make io-timing`) | fail on the raster window alone: slow taps 3 to 5 and fast tap 11; every other group met, every untimed port listed with its reason | signoff-04 |
| pad table (`make check-pad-doc`) | pass: the 34 interface pads in the predecessor's order, the specification's table the same as the flow's | signoff-04 |
| hand-off views (`make check-views`) | pass: netlist, Liberty, SPEF and SDC of both modes read without a message at three corners, every port timed but the two test inputs, LEF and GDS outlines and 65 pin shapes the same, sensor views pass | signoff-04, views-02 |
| static IR drop (`make check-ir`) | pass: VDD 8.88 mV, VSS 7.52 mV at the workload's activity and the slow corner, limit 3%; leaves out the I/O supplies, the sensor's own supply and dynamic drop | signoff-04 |
| power (`make power`) | core (VDD) 25.5 mW, 23.6 mA, at the workload's activity and the slow corner, 31.8 mW at typical; IOVDD 14.0 mA with the 10 pF board loads; sensor 2 mA | signoff-04, power-01 |
| gate-level runs (`make check-gatesim`) | pass: 96 of 96 runs, the 12 bench runs on the synthesized and routed netlists from three random starts and all ones | signoff-04, gatesim-01 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wre_chip` is the top |
| `tb/`, `tests/cases/` | the self-checking bench and the cases that `model/make_cases.py` generates |
| `model/` | reference model, case generator, Murphi models |
| `views/` | the sensor's LEF, Liberty, Verilog stub and model |
| `constraints/` | SDC of the `func` and `scan` modes |
| `flow/` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, ECO, GDS and view scripts, the pad table |
| `scripts/` | the own checks and the CI and sign-off drivers |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, integration notes, design review, update ordering |
| `runs/` | run table and records |

## Open items

- Setup at the slow corner misses by 0.236 ns on 3 endpoints, all reads of the first bank's lower node
  SRAM: two into the update hazard's read word and one into the walker's node word (-0.025 ns). On the
  worst, the gate after the SRAM output, an `sg13g2_o21ai_1` with one size in the
  kit, drives the wire across the node channel and the repair's rebuffering fails on it (signoff-04).
  The timing ECO on the routed wires (flow-11) and a planned skew of the read word's clock (flow-12)
  narrowed it; the walker's write into the lower node SRAM now meets.
- The raster window is missed at the slow and typical corners. At the slow corner even a continuously
  adjustable delay would leave -0.120 ns on each side, mostly because the upper data bits' delay lines
  sit about 320 um from their pads, and the calibration picks a tap 1.3 to 1.8 taps too long at every
  corner (window-01). The specification plans output columns at the pads, a fine delay stage and a
  calibration aimed at the balance of setup and hold; its review (review-01, rows W1 to W7) shows that
  plan short of the slow corner as written, so it is not built yet.
- The falling-edge register at the end of the `out_clk` scan chain is clocked 1.239 ns from the mean of
  that clock's port registers in scan mode, 1.2 ns allowed (signoff-04).
- `runs/signoff.csv` holds signoff-04's figures (written by its `--record`).
- The sign-off command's gate-level, power and IR runs stop on its flattening of the kit's analog pad
  model, also in signoff 1.6d (`tool:` rows). `make power` stands in for the power figure, `check-ir`
  for IR drop, and `check-gatesim` for the gate-level runs on the routed netlist; the command's own runs
  on the synthesized netlist pass (gatesim-01).
- The routed utilization is 54.5% against the floorplan check's 52% (signoff-04). The hand-built trees
  under the clock gates and shared SRAM ties give 53.25% at global route (area-01b) and are not yet routed.
- The hand-off timing models and SPEF come from the flow's own extraction, the same at every corner,
  while the sign-off command scales capacitance by corner, and the models leave out the 5% derate
  (views-02).
- The sensor's views carry its latest valid time in the slow view and its earliest change in the fast view.
  The sign-off command reads one view per corner, so it times the hold of `result` and `done` at the
  slow corner and their setup at the fast corner 4 ns too easily. `make sensor-arcs` reads both views at
  each corner, and there the hold of `result[3]` at the fast corner misses by 0.005 ns (signoff-04;
  +0.009 ns on flow-10, io-01).
- Two coverage branches (the saturation of the CSR counters and of the record count) and three mutants
  (listed in runs/mutants.rst) have no test that a legal input can reach in a short run.
