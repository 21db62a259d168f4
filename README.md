# Rustenburg-WRE

Rustenburg-WRE is an ARINC 661 widget-tree rasterization engine for a cockpit display computer, built as
a full chip in the IHP SG13G2 process. Once per display frame it walks a tree of up to 1,024 widgets in
layer order and sends the raster chip one 128-bit primitive record for every panel, glyph, line, bar and
needle, each with its resolved scissor rectangle. The core runs at 115.2 MHz with twelve SRAM macros, a
temperature and supply sensor and a ring of 65 pads. The interface, architecture and floorplan are in
`doc/` (reStructuredText).

![Routed layout](doc/layout.png)

The routed chip of release 1.1 (run flow-21, `make layout-picture`): node SRAMs along the north edge
with the lower row split to open the node channel to the south, parameter SRAMs on the west edge, the
output FIFO behind the raster pads on the south (interface) edge, and the sensor with its keep-out in
the north-west corner.

## Release 1.1

Release 1.1 is commit 1145456: release 1.0's RTL, constraints and checks with the output columns at
the raster pads (columns-01). Its closing run is one `make signoff` on a fresh clone with an empty build
folder and an empty HOME, 8 threads: flow-21 for the layout and signoff-08 for the sign-off command and
the own checks (`runs/flow-21.rst`), with `signoff run --release` on the same build (release-02). The
commits after it change records, documents, report scripts and the open items' reasons, and carry a
flow change that was taken out again (flow-22), so every file that the flow, the bench and the checks
read is that of 1145456. Earlier releases and closing runs are kept in `runs/releases.md`.

**Verdict: SIGNOFF OPEN**, open only on the four `tool:` rows, after `runs/signoff.csv` was written
from flow-21's build (signoff-08 itself failed only its record check against the old figures). Three
own checks fail on listed items.

| Target (requirements) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.6806 ns), setup at the slow corner | met: +0.003 ns (node SRAM read into the update hazard's read word); typical and fast met | signoff-08 |
| hold at the fast corner, 50 ps uncertainty | met in both modes at every corner, worst +0.047 ns (sensor `result` into `temp_reading[8]`) | signoff-08 |
| raster data 1.0 to 4.5 ns after each forwarded edge | met at every corner's calibrated tap: slow tap 4 +0.402 / +0.322 ns, typical tap 7 +0.301 / +0.774, fast tap 10 +0.474 / +0.769; one tap of drift misses at the slow and typical corners | signoff-08, `check-raster-window` |
| host input delay 9 ns max, 2 ns min; SPI 40% each way | met at the slow and fast corners in both modes: host inputs +9.726 / +1.169 ns at the slow corner, SPI inputs +24.874 / +0.727 | `make io-timing`, flow-21 |
| sensor arcs closed at both corners against the team's Liberty | met: every arc of the 15 sensor pins in both modes, both sensor views read; worst hold +0.025 ns (`result[8]`, fast corner) | `make sensor-arcs`, flow-21 |
| I/O timing reports | every port group met at the slow and fast corners in both modes, but the raster window's drift taps | `make io-timing`, flow-21 |
| output 12.5 million records per second | 12.5 records per us, on the RTL and on the synthesized and routed netlists | signoff-08 bench, `check-gatesim` |
| walker one node every 2 core cycles | 2.0 cycles per node | signoff-08 bench, `test=walk` |
| update to parameter memory within 12 core cycles | 5.35 to 6.17 core cycles over 48 clock phases | `make check-latency`, flow-21 |
| about 31,000 standard cells, `STACK_DEPTH` 12 to 24 | 25,429 after synthesis at 24 (23,281 without buffers and ties); 34,021 placed and routed | signoff-08 |
| core utilization 52% | 53.7% routed; the floorplan check allows 52% | `check-floorplan-final`, flow-21 |
| core long side from the interface pads | core 2,620.8 x 1,549.8 um, die 3,361 x 2,291 um (7.70 mm2, the locked outline) | signoff-08 |
| full scan, at most 8 chains, no mixed domains | 8 chains (5 core_clk of 1,033 to 1,035, host_clk 268, out_clk 471, spi_sclk 117); all 8 shift over 2,078 cycles | `make scan-shift`, flow-21 |
| scan mode timing | setup and hold met at every corner, worst hold +0.047 ns | signoff-08 |
| signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2 | signal wires on Metal2 to Metal5; the command counts the 41 signal ports on the bond pads' TopMetal2 as routing (a `tool:` row) | signoff-08 |
| seal ring and fill | in the GDS; the kit's density rules pass | signoff-08 |
| static IR drop within 3% per rail | VDD 8.31 mV (0.77%), VSS 6.80 mV (0.63%) at the workload's activity, slow corner | `make check-ir`, flow-21 |
| DRC, LVS | both pass: the kit's DRC with its extra and density rules (6,351 s), LVS 31 of 31 items (1,720 s) | signoff-08 |
| mutants 85% (70% in control logic), coverage 90% lines and branches | 28 of 30 and 19 of 20 (93.3%, 95%); lines 99.9%, branches 99.2% | signoff-08 |

## Release 1.2, in progress

Release 1.2 adds the fine delay stage to the output path as a functional ECO on release 1.1's routed
database (chip specification, Fine delay stage as an ECO). Release 1.1's RTL, constraints and flow
stay as they are. The RTL, bench, constraints and check changes are patches in `eco/`, which
`make eco-source` applies to a copy in `build/eco/source`, and `make eco1` runs the ECO's stages on
the routed database of `BUILD`: the functional patch between the two synthesized netlists, placement
of the new cells by query, clock and scan joins, a reroute of the touched nets alone and a repair round
on the routed extraction. The ECO has
its own sign-off configuration, `signoff/wre_chip_eco1.toml`, with the same locked limits, a frozen
table against release 1.1's database and its own goals, and CI runs its lock, design and bench checks.

It is not signed off. The latest build, eco14 (`runs/eco-01.rst`), passes every check of the sign-off
command that it ran: equivalence with the patched RTL, the frozen table against release 1.1, slack
at every corner (setup +0.003 ns, hold +0.055 ns), slew and capacitance, clocks, bench 18 of 18 and
the goals (65 cells moved, 2,342 nets routed again against 2,500); routing is open only on release
1.1's `tool:` row. Its replica counts 29, 47 and 72 and the calibration (S = 32, B = -87) lies within
0.020 ns of the balance at each corner (`check-taps`). `check-raster-window` meets every case at the
typical and fast corners; at the slow corner 5% mismatch with one count of drift misses setup by
0.012 ns and fine taps 0 to 2 of coarse tap 3 miss hold. DRC and LVS passed on eco11 and eco12b but
were not run on eco14, and the clean-checkout run, `--release` and `--record` on the ECO
configuration are still to come.

## Open items

- Raster window with drift (`check-raster-window`, `io-timing`): slow tap 3 hold -0.209 ns and tap 5 setup -0.259 ns, typical tap 8 setup -0.110 ns (flow-21); the fine delay stage that closes it is the ECO of release 1.2, not yet signed off; its build eco14 meets every case at the typical and fast corners and misses at the slow corner by 0.012 ns with 5% and drift, and on fine taps 0 to 2 of the calibrated coarse tap (eco-01).
- Routed utilization 53.7% against 52% (flow-21), after four attempts (area-01a to area-01c, area-02); scan replacement alone adds 87,454 um2.
- Node SRAM read into the read word: +0.003 ns (flow-21); fixing its registers at their pins held +0.052 and +0.087 ns in two layouts and -0.059 ns in a third (node-01).
- Sensor output hold at the fast corner: +0.047 ns here, -0.009 ns in one trial layout (node-01); a delay cell at each sensor output moved it off the worst list but left the sensor's `done` pin driving 194 fF (sensor-01, branch `sensorhold`).
- The reset trees and smaller scan enable leaves (area-02) met every slack item in flow-22 but broke one SRAM input slew, two clock pin slews and the sensor arcs' hold there (-0.017 ns), so they are not in this release (flow-22).
- Gate-level, power and IR runs of the sign-off command stop on its flattening of the kit's analog pad model (`tool:` rows); `check-gatesim`, `make power` and `check-ir` stand in.
- The command counts the 41 signal ports on the bond pads' TopMetal2 as routing above Metal5 (`tool:` row); no signal wire runs there.
- The hand-off timing models and SPEF come from the flow's own extraction and leave out the 5% derate (views-02).
- The command reads one sensor view per corner; `make sensor-arcs` reads both at each corner.
- Two coverage branches and three mutants have no test that a legal input reaches in a short run (runs/mutants.rst).
- The units are placed by the timing-driven placer, not in the regions that the floorplan first planned; the specification's floorplan now gives the places as built (flow-21).

## Own checks

The sign-off command does not measure these targets, or stops before it does. Each script was seen to
fail once on a bad input, as its run record says.

| Check | Result in flow-21 |
|---|---|
| four-state reset (`make check-reset-x`) | pass: 5,780 to 6,270 checks a run of 74 control signals, none X or Z |
| update latency (`make check-latency`) | pass: 5.35 to 6.17 core cycles, limit 12 |
| scan shift (`make scan-shift`) | pass: 8 of 8 chains over 2,078 cycles |
| calibrated taps (`make check-taps`) | pass: replica counts 15, 25 and 37 pick taps 4, 7 and 10, as the constraints time them |
| raster window with drift (`make check-raster-window`) | fail (listed): every calibrated tap meets; slow taps 3 and 5 and typical tap 8 miss |
| floorplan (`make check-floorplan-final`) | fail (listed) on 1 of 21: utilization 53.7%; keep-out, analog supply, pad order, macros, grid and routing layers pass |
| sensor arcs (`make sensor-arcs`) | pass: worst hold +0.025 ns (`result[8]`, fast corner) |
| port timing (`make io-timing`) | fail (listed) on the raster window's drift taps alone |
| pad table (`make check-pad-doc`), hand-off views (`make check-views`) | pass |
| static IR drop (`make check-ir`) | pass: VDD 8.31 mV, VSS 6.80 mV, limit 3% |
| power (`make power`) | VDD 25.3 mW (23.5 mA) at the slow corner, 31.6 mW (26.4 mA) at typical; IOVDD 14.0 mA with the 10 pF board loads |
| gate-level runs (`make check-gatesim`) | pass: 96 of 96 runs on the synthesized and routed netlists |

## Use

Tools: the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, and the IHP SG13G2 kit in `$PDK_ROOT`.
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sensor view check, pad table, `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its constraint and floorplan checks, `signoff run --early` on the placed database |
| `make signoff` | the chip to GDS and the hand-off views, `signoff run` in full, then the own checks (3 h 23 min on 8 threads in flow-21, most of it in the kit's DRC) |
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
| `make eco-source`, `make eco1`, `make eco1-final` | the ECO's patched copy, and the ECO on the routed database of `BUILD` into `ECO_BUILD` (GDS and views, or the final database only) |
| `make eco1-frozen-table` | the ECO configuration's frozen table, from the ECO build's lists of removed and moved cells |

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
| `signoff/` | sign-off configurations of release 1.1 and of the ECO, the specification's limits, open items |
| `eco/` | the fine delay stage ECO: RTL, bench, constraints and check patches, and the ECO's stage scripts |
| `doc/` | specification, interface, integration notes, design review, update ordering |
| `runs/` | run table (`runs/index.rst`), run records, earlier releases (`runs/releases.md`) |
