# Rustenburg-WRE

Rustenburg-WRE is an ARINC 661 widget-tree rasterization engine for a cockpit display computer, built as
a full chip in the IHP SG13G2 process. Once per display frame it walks a tree of up to 1,024 widgets in
layer order and sends the raster chip one 128-bit primitive record for every panel, glyph, line, bar and
needle, each with its resolved scissor rectangle. The core runs at 115.2 MHz with twelve SRAM macros, a
temperature and supply sensor and a ring of 65 pads. The interface, architecture and floorplan are in
`doc/` (reStructuredText).

![Routed layout](doc/layout.png)

The picture is the routed chip of run flow-16 (`make final` in the clean-checkout `make signoff` of commit 1af087f, written by `make layout-picture`): node SRAMs along the north edge, the
lower row split to open the node channel to the south, parameter SRAMs on the west edge, the output
FIFO behind the raster pads on the south (interface) edge, and the sensor with its keep-out in the
north-west corner.

## Closing run of the current flow (signoff-06)

The current design is commit 1af087f: the RTL, constraints and checks of release 1.0 with the flow
that followed it (flow-15). Its closing run is one `make signoff` on a fresh clone of 1af087f,
with an empty build folder and an empty HOME, 8 threads (flow-16 for the layout, signoff-06
for the sign-off command and the own checks; `runs/flow-16.rst`). It took 4 h 6 min, of which 86
minutes in the flow (beside two other flows), 111 in the sign-off command and 42 in the own checks.
The commits after 1af087f change only records, documents, the open items' reasons and this README: a
calibration change was made and taken out again (below), so every file that the flow, the bench and the
checks read is that of 1af087f.

**The design is not signed off.** signoff-06's verdict is SIGNOFF OPEN: 25 checks pass, DRC and LVS
among them, and every item that fails stands in `signoff/pending` with its figure: the raster window
(two slack rows), and the gate-level, power, IR and top-layer items that the command cannot serve on
this chip (`tool:` rows, each with its own stand-in). `make signoff` ends with 15 of its 18 steps
passed; the three own checks that fail (`check-floorplan-final`, `check-raster-window`, `io-timing`) are
listed there too. Against release 1.0 (signoff-05), the SRAM input slew and the clock pin slew are met.

| Passed in signoff-06 | Open in signoff-06 |
|---|---|
| lock, design, size, structure, equivalence, bench, crossings, placement, coverage, antenna, parasitics, electrical, corners, grid, clocks, constrained, exceptions, SDC, macros, mutants, RTL, LVS, DRC, goals, record | raster window at the slow and typical corners (`slack`); gate-level, power and IR runs and the top-layer count, which the command cannot serve on this chip (`tool:` rows, with own stand-ins) |

| Target (requirements) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.6806 ns), setup at the slow corner | met: +0.023 ns (the walker's node level into `A_ADDR[4]` of the upper node SRAM of bank 1); typical and fast met | signoff-06 |
| hold at the fast corner, 50 ps uncertainty | met in both modes at every corner, worst +0.047 ns (sensor `result[4]` at the fast corner) | signoff-06 |
| raster data 1.0 to 4.5 ns after each forwarded edge | fast corner met at its calibrated tap 10 (+0.088 ns); slow -0.902 ns at tap 4, typical -0.416 ns at tap 7 | signoff-06, `check-raster-window` |
| host input delay 9 ns max, 2 ns min; SPI 40% each way | met at the slow and fast corners in both modes: host inputs +9.565 / +1.202 ns at the slow corner, SPI ports met by over 11 ns of setup | signoff-06, `make io-timing` |
| sensor arcs closed at both corners against the team's Liberty | met: every arc of the 15 sensor pins at both corners in both modes, with both sensor views read; worst hold +0.026 ns (`result[4]`) | signoff-06, `make sensor-arcs` |
| I/O timing reports | every port group met at the slow and fast corners in both modes but the raster outputs (slow -0.951 ns at tap 4 in the own script, fast drift tap 11 -0.219 ns) | signoff-06, `make io-timing` |
| output 12.5 million records per second | 12.5 records per us, on the RTL and on the synthesized and routed netlists | signoff-06 bench, `check-gatesim` |
| walker one node every 2 core cycles | 2.0 cycles per node | signoff-06 bench, `test=walk` |
| update to parameter memory within 12 core cycles | 5.35 to 6.17 core cycles over 48 clock phases | `make check-latency`, signoff-06 |
| about 31,000 standard cells, `STACK_DEPTH` 12 to 24 | 25,429 after synthesis (23,281 without buffers and ties) at 24; 33,995 placed and routed | signoff-06 |
| core utilization 52% | 53.7% routed (53.5% in signoff-05); the floorplan check allows 52% | signoff-06 |
| core long side from the interface pads | core 2,620.8 x 1,549.8 um, die 3,361 x 2,291 um (7.70 mm2, the locked outline) | signoff-06 |
| full scan, at most 8 chains, no mixed domains | 8 chains (5 core_clk of 1,031 to 1,037, host_clk 268, out_clk 471, spi_sclk 117); all 8 shift over 2,082 cycles | `make scan-shift`, signoff-06 |
| scan mode timing | setup and hold met at every corner (worst hold +0.047 ns at the fast corner); the scan port skew 0.965 ns, 1.2 ns allowed | signoff-06 |
| signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2 | signal wires on Metal2 to Metal5, none on TopMetal1 or TopMetal2; the command counts the 41 signal ports, which sit on the bond pads' TopMetal2, as routing (a `tool:` row) | signoff-06 |
| seal ring and fill | in the GDS; the kit's density rules pass | signoff-06 |
| static IR drop within 3% per rail | VDD 8.88 mV (0.82%), VSS 8.01 mV (0.74%) at the workload's activity and the slow corner by the own check; the command's IR check stops in its netlist flattening (a `tool:` row) | `make check-ir`, signoff-06 |
| DRC, LVS | both pass on flow-16's layout: the kit's DRC with its extra and density rules (6,647 s), LVS 31 of 31 items (2,014 s) | signoff-06 |
| mutants 85% (70% in control logic), coverage 90% lines and branches | 28 of 30 and 19 of 20 (93.3%, 95%); lines 99.9%, branches 99.2% | signoff-06 |

Two attempts on the raster window since then are not part of the design yet. A calibration aimed at
the balance of setup and hold (branch `calib`, run window-03) met the typical and fast corners in its
own clean-checkout run (signoff-07) and left the slow corner 0.092 ns short, but that run's new layout
missed `core_clk` setup by 0.115 ns on the node SRAM read path and one sensor arc's hold by 0.007 ns,
so it was taken out of main again. Output columns at the pads, a placement change alone (branches `columns`
and `columns-rel`, run columns-01), met every raster setup and hold row of the sign-off command at every
corner in a test layout on the release's RTL and calibration (flow-19: slow tap 4 +0.402 / +0.322 ns),
the first layout where a tap meets the slow corner; there the node SRAM read path missed `core_clk`
setup by 0.010 ns. With the ECO's setup repair aimed 0.15 ns above zero (flow-20), the command's slack,
clock, electrical and antenna checks all pass on that layout (setup +0.003 ns, hold +0.047 ns) once the
raster row leaves the open items. Branch `columns-rel` has had no full sign-off run yet, so it is not
the design of record.

## Release 1.0

Release 1.0 is commit b7c29a1. Its closing run is `make signoff` on a fresh clone of the repository
with an empty build folder (flow-13 for the layout, signoff-05 for the sign-off command and the own
checks); the clone was made at commit 3dcacd1 and fast-forwarded to b7c29a1 before the sign-off step,
which changes only the open-item list and the integration notes, so the flow's stage hashes are those
of a clean build of b7c29a1. `signoff run --release` ran once on the same build (release-01). The
commits after b7c29a1 up to 0aed896 change records, documents, the reasons of the open items and the
figures record only. From 74fab56 on, the flow differs from the release's (flow-15; its closing run is signoff-06, above),
while the constraints, the RTL and the checks are those of the release.

**The design is not signed off.** signoff-05's verdict is SIGNOFF OPEN: every check passes or has
nothing to judge except seven, and every item that fails stands in `signoff/pending` with its figure.
release-01, which fails any open item, gives SIGNOFF FAIL with the same seven (gatesim, routing,
power, ir, slack, clocks, electrical) and 22 checks passed, DRC and LVS among them.
`make signoff` itself ends with 15 of its 18 steps passed: the three own checks that fail
(`check-floorplan-final`, `check-raster-window`, `io-timing`) are listed in `signoff/pending` and
below. The whole run took 202 minutes on 8 threads, of which 42 in the flow and 100 in the sign-off
command. `runs/signoff.csv` held flow-13's figures for release 1.0 and now holds flow-15d's.

| Passed in signoff-05 | Open in signoff-05 |
|---|---|
| design, size, structure, placement, equivalence, crossings, antenna, grid, coverage, bench, mutants, macros, RTL, parasitics, corners, constrained, exceptions, SDC, goals, record, DRC, LVS | raster window at the slow and typical corners (`slack`); one SRAM input slew at the slow corner (`electrical`); one clock pin's slew at the typical corner (`clocks`); gate-level, power and IR runs and the top-layer count, which the command cannot serve on this chip (`tool:` rows, with own stand-ins) |

Release 1.0's table of targets, from signoff-05, is kept in `runs/flow-13/targets.md`; the table above gives
the current design's.

The hand-off set of release 1.0 is built by `make signoff` (which runs `make views`) into
`build/wre_chip/views/`: GDS with seal ring and fill, LEF abstract, Liberty and SPEF at three corners,
the final netlist, SDC of both modes at three corners, the sensor's views and the pad table; the
integration notes (`doc/integration.rst`) describe them and the board-facing timing.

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
| `make signoff` | rebuilds the chip to GDS and the hand-off views, runs `signoff run` in full and the checks below; the flow takes about 45 minutes on 8 threads, the sign-off command 100 minutes more, most of it in the kit's DRC, and the own checks 40 (signoff-05) |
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
| four-state reset check (`make check-reset-x`) | pass: 5,780 to 6,270 checks a run of 74 control signals, none X or Z (its folder dependence was a wide `$isunknown` in the bench, reset-x-01) | signoff-06 |
| update latency (`make check-latency`) | pass: 5.35 to 6.17 core cycles, limit 12 | signoff-06 |
| scan shift (`make scan-shift`) | pass: 8 of 8 chains over 2,082 cycles | signoff-06 |
| calibrated taps (`make check-taps`) | pass: the layout's replica counts 15, 25 and 37 pick taps 4, 7 and 10, as the constraints time them | signoff-06 |
| raster window with drift (`make check-raster-window`) | fail: no tap meets the window at the slow and typical corners (typical tap 6 misses setup by 0.066 ns); fast taps 9 and 10 pass, tap 11 misses by 0.219 ns | signoff-06 |
| floorplan (`make check-floorplan-final`) | fail on one of 21 checks: the routed utilization is 53.7% against the 52% that the check allows; keep-out, analog supply, pad order, macros, grid and routing layers pass | signoff-06 |
| sensor arcs (`make sensor-arcs`) | pass: the 15 pins meet in both modes at both corners, worst hold +0.026 ns (`result[4]`) | signoff-06 |
| port timing (`make io-timing`) | fail on the raster window alone: slow taps 3 to 5 and fast tap 11; every other group met, every untimed port listed with its reason | signoff-06 |
| pad table (`make check-pad-doc`) | pass: the 34 interface pads in the predecessor's order, the specification's table the same as the flow's | signoff-06 |
| hand-off views (`make check-views`) | pass: netlist, Liberty, SPEF and SDC of both modes read without a message at three corners, LEF and GDS outlines and 65 pin shapes the same, sensor views pass | signoff-06 |
| static IR drop (`make check-ir`) | pass: VDD 8.88 mV, VSS 8.01 mV at the workload's activity and the slow corner, limit 3%; leaves out the I/O supplies, the sensor's own supply and dynamic drop | signoff-06 |
| power (`make power`) | core (VDD) 25.5 mW, 23.6 mA, at the workload's activity and the slow corner, 31.8 mW (26.5 mA) at typical; IOVDD 14.0 mA with the 10 pF board loads; sensor 2 mA | signoff-06 |
| gate-level runs (`make check-gatesim`) | pass: 96 of 96 runs, the 12 bench runs on the synthesized and routed netlists from three random starts and all ones (1,263 s) | signoff-06 |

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

- The raster window is missed at the slow and typical corners: -0.902 ns at tap 4 and -0.416 ns at
  tap 7 in the sign-off command, and no tap meets the slow corner in `check-raster-window`, while the
  typical corner misses by 0.066 ns at tap 6 and the fast corner's drift tap 11 by 0.219 ns
  (signoff-06). In this layout setup and hold balance at -0.062 ns each side at the slow corner, mostly
  from the spread between bits, and the calibration's tap lies 1.3 to 1.8 taps above the balance
  (window-03). Three changes were tried: a calibration aimed at the balance (window-03: typical and fast
  met in a full sign-off run, slow -0.092 ns, but that layout missed core setup by 0.115 ns and one
  sensor arc by 0.007 ns, so it is not on main), output columns at the pads (columns-01: every raster row of
  the sign-off command met in a test layout, flow-19, and with the ECO's setup margin the slack check passes in flow-20;
  no full sign-off run yet, and drift taps still miss at the slow and typical corners), and the fine delay
  stage of the planned output path (branches `outpath` and `outpath-tb`, RTL and bench only, whose
  calibration offset the two branches still disagree on).
- The routed utilization is 53.7% against the floorplan check's 52% (signoff-06), after the three
  attempts of area-01; the rest of the growth is repair and clock buffering.
- The sign-off command's gate-level, power and IR runs stop on its flattening of the kit's analog pad
  model, also in signoff 1.6d, on flow-13's build after release 1.0 and in signoff-06 (`tool:` rows). `make power` stands in for the power figure, `check-ir`
  for IR drop, and `check-gatesim` for the gate-level runs on the routed netlist; the command's own runs
  on the synthesized netlist pass (gatesim-01).
- The command counts the 41 signal ports on the bond pads' TopMetal2 as routing above Metal5 (a `tool:`
  row); no signal wire runs there.
- The hand-off timing models and SPEF come from the flow's own extraction, the same at every corner,
  while the sign-off command scales capacitance by corner, and the models leave out the 5% derate
  (views-02).
- The sensor's views carry its latest valid time in the slow view and its earliest change in the fast view.
  The sign-off command reads one view per corner, so it times the hold of `result` and `done` at the
  slow corner and their setup at the fast corner 4 ns too easily. `make sensor-arcs` reads both views at
  each corner and meets every arc (worst hold +0.026 ns, signoff-06).
- Two coverage branches (the saturation of the CSR counters and of the record count) and three mutants
  (listed in runs/mutants.rst) have no test that a legal input can reach in a short run.
