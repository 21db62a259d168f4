# Rustenburg-WRE

Rustenburg-WRE is an ARINC 661 widget-tree rasterization engine for a cockpit display computer, built as
a full chip in the IHP SG13G2 process. Once per display frame it walks a tree of up to 1,024 widgets in
layer order and sends the raster chip one 128-bit primitive record for every panel, glyph, line, bar and
needle, each with its resolved scissor rectangle. The core runs at 115.2 MHz with twelve SRAM macros, a
temperature and supply sensor and a ring of 65 pads. The interface, architecture and floorplan are in
`doc/` (reStructuredText).

![Routed layout](doc/layout.png)

The picture is the routed chip of run flow-08 (`make final`): node SRAMs along the north edge,
parameter SRAMs on the west edge, the output FIFO behind the raster pads on the south (interface) edge,
and the sensor with its keep-out in the north-west corner.

## Status

The chip is routed, filled and streamed to GDS with its seal ring. `make signoff` runs every check of
the sign-off command in both modes in one run; in this version's record the checks ran in parts:
signoff-02 ran all but the decks on flow-08, LVS ran beside it, and the kit's DRC ran only on flow-07's
layout, where it had not ended after 80 minutes. The design is **not signed off**: the verdict of
signoff-02 is SIGNOFF FAIL, and every failing item stands in `signoff/pending` with its figure and
below.

| Target (requirements) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.6806 ns), setup at the slow corner | -3.114 ns, 565 of 12,766 endpoints (node loop across the node SRAM block) | signoff-02 |
| hold at the fast corner, 50 ps uncertainty | -0.017 ns on two shift paths; +0.067 ns at slow | signoff-02 |
| raster data 1.0 to 4.5 ns after each forwarded edge | fast corner met at its calibrated tap 10; slow -0.722 ns at tap 4, typical -0.336 ns at tap 7 | signoff-02, `check-raster-window` |
| host input delay 9 ns max, 2 ns min; SPI 40% each way | port budgets as the limits give them (sdc check passes); the func mode's only port misses are the raster outputs | signoff-02 |
| output 12.5 million records per second | 12.5 records per us | signoff-02 bench, `test=workload` |
| walker one node every 2 core cycles | 2.0 cycles per node | signoff-02 bench, `test=walk` |
| update to parameter memory within 12 core cycles | 5.35 to 6.17 core cycles over 48 clock phases | `make check-latency`, own-01 |
| about 31,000 standard cells, `STACK_DEPTH` 12 to 24 | 25,388 after synthesis (23,600 without buffers and ties) at 24; 34,777 placed and routed | flow-08, signoff-02 |
| core utilization 52% | 52.0% after placement, 53.7% routed | flow-08, signoff-02 |
| core long side from the interface pads | core 2,620.8 x 1,549.8 um, die 3,361 x 2,291 um | flow-08 |
| full scan, at most 8 chains, no mixed domains | 8 chains (5 core_clk of 1,033 to 1,034, out_clk 471, host_clk 268, spi_sclk 117); all shift | `make scan-shift`, own-01 |
| scan mode timing | misses: rst_n recovery -10.573 ns, raster outputs -20.521 ns, chain-head hold -2.068 ns | signoff-02 |
| signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2 | routing on Metal2 to Metal5; 41 pad-to-bond-pad joins on TopMetal2 | signoff-02 |
| seal ring and fill | in the GDS of flow-08; the kit's density deck was clean on a trial fill of a placed database and has not run on flow-08's GDS | flow-08 |
| static IR drop within 3% per rail | not measured: the activity run stops in the command's netlist flattening (a `tool:` row) | signoff-02 |
| DRC, LVS | LVS passes on flow-08's layout (31 of 31 items, 22 minutes); the kit's DRC on the whole die had not ended after 80 minutes on flow-07's layout and was not run on flow-08's | signoff-02 (LVS), signoff-01 (decks) |
| mutants 85% (70% in control logic), coverage 90% lines and branches | 28 of 30 and 19 of 20; lines 99.9%, branches 99.2% | signoff-02 |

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
| `make ci` | the test command: sensor view check; `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its constraint and floorplan checks; `signoff run --early` on the placed database |
| `make signoff` | rebuilds the chip to GDS and the hand-off views, runs `signoff run` in full and the checks below; the flow takes about an hour on 8 threads and the kit's DRC on the whole die over 80 minutes more |
| `make final`, `make gds`, `make views` | the flow to the routed database, the GDS with seal ring and fill, the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC) in `build/wre_chip/views/` |
| `make check-floorplan-final` | keep-out, sensor supply, pad order against `flow/pad_table.csv`, macros, supplies, utilization and routing layers of the routed database |
| `make scan-shift` | shifts a pattern through all eight scan chains of the placed netlist in Icarus |
| `make check-reset-x` | four-state Icarus run: no control output is unknown after reset |
| `make check-latency` | an update's latency from its last byte at the pad to the parameter write, over 48 clock phases |
| `make check-taps`, `make check-raster-window` | the constraints' calibrated taps against the layout's replica, and the raster window at each tap and its neighbours |
| `make model` | the two Murphi models of the update ordering rules |

The flow's stages rerun when the content of their inputs or settings changes, thread count included, so
the flow is run with `THREADS=8` to repeat a result. `build/` may be a link to a cache folder.

## Own checks

The sign-off command does not measure these targets. Each script was seen to fail once on a bad input,
as its run record says.

| Check | Result | Run |
|---|---|---|
| four-state reset check (`make check-reset-x`) | pass: 74 control signals, no X or Z in about 6,000 checks with X, random and walked SRAM contents | own-01 |
| update latency (`make check-latency`) | pass: 5.35 to 6.17 core cycles, limit 12 | own-01 |
| scan shift (`make scan-shift`) | pass: 8 of 8 chains over 2,076 cycles | own-01 |
| calibrated taps (`make check-taps`) | pass: the layout's replica picks taps 4, 7 and 10, as the constraints time them | own-01 |
| raster window with drift (`make check-raster-window`) | fail: slow taps 3 to 5, typical taps 7 and 8, fast tap 11 miss; fast taps 9 and 10 and typical tap 6 pass | own-01 |
| floorplan (`make check-floorplan-final`) | fail on one of 21 checks: the routed utilization is 53.7% against the 52% that the check allows (52.0% after placement, where CI holds it); keep-out, analog supply, pad order, macros, grid and routing layers pass | own-01 |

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

- Setup at the slow corner misses by 3.114 ns on the node loop, whose nets cross the node SRAM block
  with up to 438 fF. The global-route estimate underrated them, and the ECO stage that repairs on the
  extracted wires (`make eco`) cannot yet route its changes (flow-08). Electrical misses have the same
  cause.
- The raster window is missed at the slow and typical corners: at the slow corner it is 0.14 ns wide
  against a tap step of 0.63 ns (flow-06), which needs a finer step at that corner.
- The chain heads' scan inputs are disabled in the func mode by a query that misses them once repair has
  buffered the `host_data` pad nets (-2.226 ns at the typical corner).
- Scan mode timing: `rst_n` recovery against the tester's 10 ns input delay, the raster outputs
  through the delay line in shift, and hold from `host_data` to the chain heads.
- Antennas after detailed routing (16 nets), and the clock slew of the falling-edge output registers.
- The sign-off command's gate-level, power and IR runs stop on its flattening of the kit's analog pad
  model (`tool:` rows); IR drop is not measured by an own script either.
- The kit's DRC was not run on the final layout in this version's record; LVS passes on it.
- Bench time is 54 s for all runs together against the 40 s that keeps gate-level and mutant runs
  short, and `host_clk` shares `out_clk`'s edges in the bench, so their phase is not varied.
- Two coverage branches (the saturation of the CSR counters and of the record count) and three mutants
  (listed in runs/mutants.rst) have no test that a legal input can reach in a short run.
