# Releases and closing runs

The README gives the current release. This record keeps its accounts of release 1.0, the RTL freeze and
the closing run signoff-06 as the README of commit 460d647 gave them, of release 1.1 as the README of
commit 53097fb gave it, unchanged, of release 1.2 as the README of commit f84e951 gave it, and of
release 2.0 as the README of commit e6a54e2 gave it, of release 2.1 as the README of commit ee52296
gave it, of release 3.0 as the README of commit d8f81a8 gave it, and of release 3.1 as the README of
commit f4b980d gave it. Releases 1.2, 2.0, 2.1, 3.0 and 3.1 come with the commands that rebuild them
from their commits.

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

## Release 1.2

Release 1.2 is commit 4afd069: release 1.1's RTL, constraints and flow, unchanged, with the fine delay
stage added to the output path as a functional ECO on release 1.1's routed database (chip
specification, Fine delay stage as an ECO). At that commit the RTL, bench, constraints and check
changes were patches in `eco/`, which `make eco-source` applied to a copy of the sources, and
`make eco1` ran the ECO's stages on release 1.1's routed database: the functional patch between the two
synthesized netlists, placement of the new cells by query, clock and scan joins, a reroute of the
touched nets alone, a repair round on the routed extraction, then fill, GDS, seal ring and the hand-off
views. The ECO had its own sign-off configuration, `wre_chip_eco1`, with the same locked limits, a
frozen table against release 1.1's database and its own goals. Later commits apply the patches to the
sources and keep the ECO's stages as general scripts, so release 1.2 is rebuilt from its own commit.

Its closing run, eco-02 (`runs/eco-02.rst`), is one `make signoff` on a fresh clone of 4afd069 with an
empty build folder and an empty HOME, with the sign-off driver's default of 8 threads for release 1.1
and for the ECO beside it; it took 3 h 52 min, most of it in the kit's DRC. These commands repeat it,
where a fresh clone has no build folder yet:

```
git clone <repository> wre
cd wre
git checkout 4afd069
HOME=$(mktemp -d) make signoff
```

Release 1.1's database comes out as flow-21's and the ECO's as eco14's, to the last digit.
`signoff run --release` ran once on the same ECO build (release-03). The ECO's view, sensor arc,
latency, IR and power checks ran on eco-02's build as separate steps with the commands that later
commits added to `make signoff` (views-03 and eco-02), and the 7 gate-level runs that hit their 300 s
limit were run again with a longer one (gatesim-02).

**Verdict: SIGNOFF OPEN** on the ECO configuration, open only on the four `tool:` rows (gatesim, power,
IR, routing top_layer), with record 17 of 17 figures within 2% of eco14's. release-03 gives SIGNOFF
FAIL on those four rows alone, 27 checks passed, DRC and LVS among them. Release 1.1's configuration in
the same run: SIGNOFF OPEN, 26 checks passed, the same four `tool:` rows open. Three own checks fail on
listed items: `check-raster-window` and `io-timing` (the slow corner's drift and fine-tap rows) and
`check-floorplan-final` (utilization 54.0%); the ECO's `check-gatesim` failed on 7 runs that hit their
time limit, which pass with a longer one (gatesim-02).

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

Found after release 1.2: its reset synchronizers' bypass (`test_mode ? rst_n_async : stage2`) is the
gate form that synthesis chose. In release 2.0's first closing build, flow-26, that form pulsed a
domain's power-on reset low when `test_mode` rose with `rst_n` high (design review, row G1).
Releases 1.1 and 1.2 use the same RTL expression. Their gate-level runs passed, and their netlists
were not examined for this gate form. On release 1.1 and 1.2 parts, raise `test_mode` only while
`rst_n` is low.

## Release 2.0's first closing run (commit 9114a9e, flow-26)

Commit 9114a9e had release 2.0's output path, node read path, sensor hold cells, trees and spare cells,
with S = 96 and B = -163. Its closing run, flow-26 and signoff-10 (`runs/flow-26.rst`), was one
`make signoff` on a fresh clone with an empty build folder and an empty HOME, on 8 threads. The flow
took 2,981 s, and `signoff run --release` ran on the same build (release-04).

**Verdict: SIGNOFF FAIL** in signoff-10, on the record alone (excepted endpoints 2,956 against 2,958
recorded from flow-25, before the tie cells were refitted). The four `tool:` rows were open, and 25
checks passed, DRC and LVS among them. Setup was +0.018 ns and hold +0.040 ns. The raster window
passed at every corner, with +0.002 ns at the slow corner's worst case.

Three own checks failed:

- `check-taps`: the slow residual was +0.0203 ns against 0.020 ns;
- `check-gatesim`: `test=spi` failed on the routed netlist, from the reset bypass's hazard, design
  review row G1;
- `check-floorplan-final`: utilization 54.1%.

Release 2.0, commit 934378c, fixes the first two. Its README section gives the figures.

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

These commands repeat its closing run, where a fresh clone has no build folder yet:

```
git clone <repository> wre
cd wre
git checkout 934378c
HOME=$(mktemp -d) make signoff
```

Its netlist and DEF come out byte for byte as flow-27's and flow-28's (md5 of `6_final.v` and
`6_final.def`) on 8 threads, the driver's default.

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
records and documents only, up to ee52296; the commits after it carry release 3.0's changes.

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

These commands repeat its closing run, where a fresh clone has no build folder yet:

```
git clone <repository> wre
cd wre
git checkout e6a54e2
HOME=$(mktemp -d) make signoff
```

Its netlist and DEF come out byte for byte as flow-31's and flow-36's (md5 of `6_final.v` and
`6_final.def`) on 8 threads, the driver's default, on the machine of those runs.

## Release 3.0

Release 3.0 is commit 26736e4, a full-layer revision of release 2.1 that mends six faults at resets and
clock crossings, each of which lost or corrupted data with legal input:

- a host or core reset that discarded a paused update took the rest of its bytes as a new update. The
  receiver's framing is now cleared by `rst_n` alone, and it drops the bytes that complete a discarded
  update;
- the tail of an SPI transaction cut by `rst_n` was carried out as a new transaction. The SPI target's
  session now stays in reset after `rst_n` until `spi_cs_n` has been high (a kit set-and-reset flop,
  `armed`), and the crossing entry for `rst_n` into the SPI target gives that reason;
- a host reset could drop a complete update when the update FIFO's write pointer and
  `host_between_updates`, launched at one edge, resolved a cycle apart. The reset controller judges the
  FIFO empty only after four cycles of `host_between_updates`, and the pair has its own crossing entry;
- a core reset during a sensor conversion put that reading into the other channel's register. After
  any reset the sequencer waits for the sensor's `done` or 64 core cycles before its first start;
- a frame cut by an output or core reset reached the raster chip without a FRAME_END. The link closes a
  frame that has started on the line with a FRAME_END of its own (interface specification, Records);
- `rst_n` during an SRAM write could tear the word or write it at a wrong address. The reset synchronizers
  of the core, output and host domains now assert as well as release at a clock edge, so the registers
  that drive the SRAMs change only after an edge, and `make check-reset-paths` times those paths, which
  the node SRAMs miss at the slow corner (Open items).

The interface specification states the behaviour that the mends give, and also answers fourteen points
that a reader verifying from it could not settle: a held read returns the register's value after a
core reset, the node parity covers the codeword, the sensor's handshake, and the alarm, reset, walk and
ordering rules that the RTL already followed. Each fault has a test that fails on release 2.1's RTL and
passes on release 3.0's (bench-11): cases in `test=reset_host`, `test=reset_core`, `test=spi`,
`test=sensor` and `test=output_path`, and two benches of their own, `make check-host-crossing` (the
update path with the write pointer up to 3 ns late) and `make check-sram-reset` (the SRAMs' inputs when
`rst_n` falls between clock edges). A scripted ECO stage on the routed database, `skew_eco`, clocks a
register whose setup stays below 0.12 ns on the flow's extraction one buffer later where its hold
allows (flow-37: six read word registers of the node SRAM read, which sign-off read at -0.051 ns).

Its closing run is one `make signoff` (`SIGNOFF_ARGS=--record`) on a clone of 26736e4 with an empty
HOME, on 8 threads, from 12:50. It reused the stages of flow-37 up to the eco stage, which a clone of
df8c73f had built with the same inputs on the same thread count, and ran the skew ECO, the final stage,
GDS, views and the sign-off command (flow-38 and signoff-15). The own checks ran beside
the sign-off command with the driver's commands, by hand, so that the run ended in time; their logs are
named in signoff-15. `runs/signoff.csv` holds signoff-15's figures (record-38). `signoff run --release`
did not run on this build, and the lock was compared by `signoff lock` on the landing commit.

**Verdict: SIGNOFF OPEN** in signoff-15, so release 3.0 is not signed off. 24 checks passed, DRC (5,136
s) and LVS (31 of 31) among them, and only the four `tool:` rows are open: gatesim, power, IR and
routing top_layer, each tried again in signoff 1.6d with the same result. The record check wrote the
run's 15 figures to `runs/signoff.csv` (record-38).

Setup is +0.042 ns (`u_bank1_hi` `A_DOUT[10]` to `read_word[10]`) and hold +0.053 ns, against release
2.1's +0.058 and +0.068 ns. The crossing check passes with the new entries (11 of 11), and so do
equivalence, LVS, coverage and the bench. Own checks fail on these listed items:

- `check-reset-paths`: the reset's assertion reaches the node SRAMs' address and enable inputs up to
  2.459 ns after the next `core_clk` edge at the slow corner (setup -1.775 to -2.459 ns on the four node
  macros), while every other macro meets it (worst +0.216 ns, the output FIFO) and the fast corner
  meets it everywhere (+4.063 ns). The clear reaches the walker's registers about 3 ns after the
  synchronizer's edge through the core reset's tree, and their node address logic then takes most of a cycle. So the
  SRAM write that `rst_n` meets is done whole only where the clear arrives between edges, which the slow
  and fast corners show but no check proves for every corner between them. Fault 6 is therefore mended
  in the RTL's order of events and its zero-delay bench, but not yet in timing (Open items);
- `check-gatesim`: 86 of 96 runs pass; the routed netlist's 10 failing runs from random start 2 came
  from the bench's `sg13g2_buf_1` stand-in, which is mended (gatesim-04), and the whole check has not
  run again;
- `check-taps`: the layout counts 85, 133 and 201 where the constraints time 86, 134 and 203, and the
  typical and fast positions lie -0.0317 and -0.0267 ns from their balances against 0.020 ns;
- `check-floorplan-final`: utilization 54.42%, 54.2% without the spares.

The raster window and `io-timing` pass at every corner, over every count that either set of counts
gives (slow +0.102 / +0.088 ns, typical +0.317 / +0.292, fast +0.401 / +0.423).

| Target (requirements) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.6806 ns), setup at the slow corner | met: +0.042 ns; typical +0.547, fast +0.619 | signoff-15 |
| hold at the fast corner, 50 ps uncertainty | met in both modes at every corner, worst +0.053 ns | signoff-15 |
| raster data 1.0 to 4.5 ns after each forwarded edge | met at every corner, at every count from 5% below each corner's count less one to 5% above it plus one and at both fine taps: slow +0.102 / +0.088 ns (setup / hold), typical +0.317 / +0.292, fast +0.401 / +0.423 | `check-raster-window`, flow-38 |
| host input delay 9 ns max, 2 ns min; SPI 40% each way | met: every port group meets its budget in both modes at every corner, the raster rows included | `make io-timing`, flow-38 |
| sensor arcs closed at both corners against the team's Liberty | met: every arc of the 15 sensor pins in both modes, both sensor views read; worst hold +0.161 ns (`channel`) | `make sensor-arcs`, flow-38 |
| output 12.5 million records per second | 12.5 records per us, on the RTL, on the synthesized netlist from every start and on the routed netlist from three of its four starts | signoff-15 bench, `check-gatesim` |
| walker one node every 2 core cycles | 2.0 cycles per node | signoff-15 bench, `test=walk` |
| update to parameter memory within 12 core cycles | 5.35 to 6.17 core cycles over 48 clock phases | `make check-latency`, flow-38 |
| about 31,000 standard cells, `STACK_DEPTH` 12 to 24 | 27,091 after synthesis at 24; 36,594 instances routed | signoff-15, `make check-views` |
| core utilization 52% | 54.42% routed, 54.2% without the 8,295 um2 of spare cells and their ties; the floorplan check allows 52% | `check-floorplan-final`, flow-38 |
| core long side from the interface pads | core 2,620.8 x 1,549.8 um, die 3,361 x 2,291 um (7.70 mm2, the locked outline) | signoff-15 |
| full scan, at most 8 chains, no mixed domains | 8 chains (5 core_clk of 1,037, host_clk 271, out_clk 620, spi_sclk 118); all 8 shift over 2,082 cycles | `make scan-shift`, flow-38 |
| scan mode timing | setup and hold met at every corner, worst hold +0.053 ns | signoff-15 |
| signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2 | signal wires on Metal2 to Metal5; the command counts the 41 signal ports on the bond pads' TopMetal2 as routing (a `tool:` row) | signoff-15 |
| seal ring and fill | in the GDS; the kit's density rules pass | signoff-15 |
| static IR drop within 3% per rail | VDD 10.40 mV (0.96%), VSS 6.57 mV (0.61%) at the workload's activity, slow corner | `make check-ir`, flow-38 |
| DRC, LVS | both pass: the kit's DRC with its density rules, LVS 31 of 31 items | signoff-15 |
| mutants 85% (70% in control logic), coverage 90% lines and branches | 26 of 30 and 19 of 20 (86.7%, 95%), with five survivors (Open items); lines 99.67%, branches 98.95% | signoff-15 |

These commands repeat its layout. The closing run reused flow-37's stages up to the eco stage, which a
clone of df8c73f had built with the same inputs, so a fresh clone of 26736e4 builds every stage itself:

```
git clone <repository> wre
cd wre
git checkout 26736e4
HOME=$(mktemp -d) make signoff
```

## Release 3.1

Release 3.1 is commit 772cf39, a full-layer revision that carries the six mends of release 3.0 (commit
26736e4, kept in `runs/releases.md`) and completes the last of them in timing. Each of the six faults
lost or corrupted data with legal input at a reset or a clock crossing:

- a host or core reset that discarded a paused update took the rest of its bytes as a new update. The
  receiver's framing is cleared by `rst_n` alone, and it drops the bytes that complete a discarded
  update;
- the tail of an SPI transaction cut by `rst_n` was carried out as a new transaction. The SPI target's
  session stays in reset after `rst_n` until `spi_cs_n` has been high (a kit set-and-reset flop,
  `armed`), and the crossing entry for `rst_n` into the SPI target gives that reason;
- a host reset could drop a complete update when the update FIFO's write pointer and
  `host_between_updates`, launched at one edge, resolved a cycle apart. The reset controller judges the
  FIFO empty only after four cycles of `host_between_updates`, and the pair has its own crossing entry;
- a core reset during a sensor conversion put that reading into the other channel's register. After
  any reset the sequencer waits for the sensor's `done` or 64 core cycles before its first start;
- a frame cut by an output or core reset reached the raster chip without a FRAME_END. The link closes a
  frame that has started on the line with a FRAME_END of its own (interface specification, Records);
- `rst_n` during an SRAM write could tear the word or write it at a wrong address. The reset
  synchronizers of the core, output and host domains assert as well as release at a clock edge, and
  the enable of every SRAM port that can write is gated by a kit `sg13g2_or2_1` from the core reset
  synchronizer's last stage. The gate falls at the edge that starts the clear and is timed as an
  ordinary path, so the clear, which reaches the node SRAMs' address and enable inputs after the next
  edge through the walker's address logic, meets only disabled ports (chip specification, Clocking
  and resets). `make check-reset-paths` checks this on the routed database.

Each fault has a test that fails on release 2.1's RTL and passes on these sources (bench-11): cases in
`test=reset_host`, `test=reset_core`, `test=spi`, `test=sensor` and `test=output_path`, and two benches
of their own, `make check-host-crossing` (the update path with the write pointer up to 8 ns late, the
constraints' bound) and `make check-sram-reset` (the SRAMs' inputs when `rst_n` falls between clock
edges). Release 3.0's layout fails the new reset path check (12 write ports left free, node setup
-1.775 to -2.459 ns). The scripted ECO stage `skew_eco` now has three rules on the routed database: a
register below 0.12 ns of setup on the flow's extraction is clocked one buffer later where its hold
allows, the small buffers on the worst path into an SRAM input below that margin become `sg13g2_buf_8`,
and a falling-edge clock leaf that drives one register is removed and its trunk buffer made a
`sg13g2_buf_16` (flow-39). The gate-level bench's stand-in for `sg13g2_buf_1` is a plain assignment
outside the delay line, since the process that it used to be missed input changes at the start and
made the routed netlist fail from one random start (gatesim-04).

Its closing run, signoff-16, is one `make signoff` (`SIGNOFF_ARGS=--record`) with an empty HOME on 8
threads, from 17:14, on flow-39's clone, whose stages make found up to date at 772cf39: flow-39 had
built them there, the stages up to the eco stage at d6abb84, whose inputs are the same, and the skew
ECO and the final stage at 772cf39. The own checks ran beside the sign-off command with the driver's
commands, by hand, and the routed netlist's gate-level runs in a second run of the same script, so
that the run ended in time; signoff-16 gives their commands. `runs/signoff.csv` holds signoff-16's figures
(record-40). signoff-17 is the sign-off command alone, run again on the same build at commit 2f8f073 with
the mutant check's miss listed in `signoff/pending`, with an empty HOME on 8 threads (5,752 s); every
figure equals signoff-16's, and its record check passes 17 of 17 against record-40. `signoff run
--release` did not run on this build.

**Verdict: SIGNOFF OPEN** in signoff-17, so release 3.1 is not signed off. 24 checks passed, DRC (3 of
3) and LVS (31 of 31) among them, and every check that did not pass is listed in `signoff/pending`. The
mutant check catches 25 of the 30 mutants drawn over all modules, 83.3% against 85%, and 19 of 20 in
control logic (95%). No run of the bench with inputs that the interface specification allows tells any
of the five survivors from the design (mutants-06, mutants-07): one is equivalent, one changes a
register only between two values that the specification allows, one needs a crossing more than twice
its bound late, one inverts an address bit of the deferred memory at every access, and one leaves a
node macro's write port enabled at the edge after a reset starts, which differs only in the reset's timing;
the bench does not simulate that timing, and `check-reset-paths`, which does, fails on it. The four
`tool:` rows are open as before: gatesim, power, IR and routing top_layer, each tried again in signoff
1.6d with the same result.

Setup is +0.082 ns (`u_bank0_lo` `A_DOUT[48]` to `read_word[48]`) and hold +0.070 ns, against release
3.0's +0.042 and +0.053 ns. `make check-reset-paths` passes at both corners: the gate holds all 12
write ports, the read ports that it leaves enabled meet setup by at least +2.576 ns at the slow corner,
and every input meets hold by at least +0.759 ns (slow) and +0.254 ns (fast). Own checks fail on these
listed items:

- `check-taps`: the layout counts 85, 134 and 202 where the constraints time 86, 134 and 203. Every
  code is the constraints' (12/0, 18/1, 28/0), and every position lies within 0.020 ns of its balance
  (-0.0074, -0.0080 and -0.0145 ns), so the slow and fast count equalities alone miss;
- `check-floorplan-final`: utilization 54.41%, 54.2% without the spares.

The gate-level runs (`make check-gatesim`) pass 96 of 96, the routed netlist's runs from random start 2
among them, which failed in release 3.0 through the bench's buffer stand-in (gatesim-04).

The raster window and `io-timing` pass at every corner, over every count that either set of counts
gives (slow +0.108 / +0.118 ns, typical +0.317 / +0.305, fast +0.406 / +0.433).

| Target (requirements) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.6806 ns), setup at the slow corner | met: +0.082 ns; typical +0.542, fast +0.621 | signoff-16 |
| hold at the fast corner, 50 ps uncertainty | met in both modes at every corner, worst +0.070 ns | signoff-16 |
| raster data 1.0 to 4.5 ns after each forwarded edge | met at every corner, at every count from 5% below each corner's count less one to 5% above it plus one and at both fine taps: slow +0.108 / +0.118 ns (setup / hold), typical +0.317 / +0.305, fast +0.406 / +0.433 | `check-raster-window`, signoff-16 |
| host input delay 9 ns max, 2 ns min; SPI 40% each way | met: every port group meets its budget in both modes at every corner, the raster rows included | `make io-timing`, signoff-16 |
| sensor arcs closed at both corners against the team's Liberty | met: every arc of the 15 sensor pins in both modes, both sensor views read; worst hold +0.152 ns (`channel`) | `make sensor-arcs`, signoff-16 |
| output 12.5 million records per second | 12.5 records per us, on the RTL and on both netlists from every start | signoff-16 bench, `check-gatesim` |
| walker one node every 2 core cycles | 2.0 cycles per node | signoff-16 bench, `test=walk` |
| update to parameter memory within 12 core cycles | 5.35 to 6.17 core cycles over 48 clock phases | `make check-latency`, signoff-16 |
| about 31,000 standard cells, `STACK_DEPTH` 12 to 24 | 27,285 after synthesis at 24 by the command's count (24,077 without buffers and ties); 36,704 instances routed | signoff-16, `make check-views` |
| core utilization 52% | 54.41% routed, 54.2% without the 8,295 um2 of spare cells and their ties; the floorplan check allows 52% | `check-floorplan-final`, signoff-16 |
| core long side from the interface pads | core 2,620.8 x 1,549.8 um, die 3,361 x 2,291 um (7.70 mm2, the locked outline) | signoff-16 |
| full scan, at most 8 chains, no mixed domains | 8 chains (5 `core_clk` of 1,035 to 1,039, `host_clk` 271, `out_clk` 620, `spi_sclk` 118); all 8 shift over 2,086 cycles | `make scan-shift`, signoff-16 |
| scan mode timing | setup and hold met at every corner; `out_clk`'s scan port skew 0.972 ns against 1.2 | signoff-16 |
| signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2 | signal wires on Metal2 to Metal5; the command counts the 41 signal ports on the bond pads' TopMetal2 as routing (a `tool:` row) | signoff-16 |
| seal ring and fill | in the GDS; the kit's density rules pass | signoff-16 |
| static IR drop within 3% per rail | VDD 15.30 mV (1.42%), VSS 5.93 mV (0.55%) at the workload's activity, slow corner | `make check-ir`, signoff-16 |
| DRC, LVS | both pass: the kit's DRC with its density rules, LVS 31 of 31 items | signoff-16 |
| mutants 85% (70% in control logic), coverage 90% lines and branches | not met for mutants over all modules: 25 of 30 (83.3%), listed in `signoff/pending`; control logic 19 of 20 (95%); lines 99.67%, branches 98.95% | signoff-16, signoff-17 |

Release 3.0 (commit 26736e4, flow-38 and signoff-15), release 2.1 and earlier releases are kept in
`runs/releases.md`, with the commands that rebuild them from their commits. The ECO stages in `eco/`
(functional change on a released routed database) are not used by release 3.1's layout, which is a
full-layer revision; they last ran end to end at commit b161893 (eco-04, on flow-26's build), and
neither `make ci` nor `make signoff` runs them.

These commands repeat its layout. flow-40 rebuilt it from commit f4b980d, whose flow inputs are
772cf39's, in an empty build folder on a new machine, with flow-39's figures at every stage; its
core ring breaks the kit's recommended rule TM2.bR (flow-40), which release 3.2 mends:

```
git clone <repository> wre
cd wre
git checkout 772cf39
HOME=$(mktemp -d) make signoff
```
