# Rustenburg-WRE

Rustenburg-WRE is an ARINC 661 widget-tree rasterization engine for a cockpit display computer, built as
a full chip in the IHP SG13G2 process. Once per display frame it walks a tree of up to 1,024 widgets in
layer order and sends the raster chip one 128-bit primitive record for every panel, glyph, line, bar and
needle, each with its resolved scissor rectangle. The core runs at 115.2 MHz with twelve SRAM macros, a
temperature and supply sensor and a ring of 65 pads. The interface, architecture and floorplan are in
`doc/` (reStructuredText).

![Routed layout](doc/layout.png)

The routed chip of release 3.2 (run flow-41; `make layout-picture` on its build), with the spare cells
drawn in white: node SRAMs along the north edge with the lower row split to open the node channel to
the south, parameter SRAMs on the west edge, the output FIFO behind the raster pads on the south
(interface) edge with the raster columns and the calibration replica in the strip between them, and
the sensor with its keep-out in the north-west corner.

## Release 3.2

Release 3.2 is commit 92d7f26, a revision of release 3.1 (commit 772cf39) in the core power ring alone.
Release 3.1's ring ran its 10 um VDD and VSS rails 4.0 um apart on TopMetal2 along the south and north
sides, below the 5.0 um that the kit's recommended rule TM2.bR asks beside a TopMetal2 line wider than
5 um over a run of more than 50 um; the sign-off command's DRC passed it (signoff-16, signoff-17). The
rails now stand 5.0 um apart. The outer rail moves 1 um out, and the netlist, placement and routing are
release 3.1's: flow-41 places the same components and gives the same timing reports as release 3.1
rebuilt on the same machine (flow-40), with 4 of 36,406 nets routed differently in a few short
segments. `make check-topmetal2` runs the kit's TopMetal2 rules, recommended rules on, and TM2.bR as
the kit's rule table states it on the GDS. It passes on release 3.2's GDS (flow-41) and finds release
3.1's two markers, at (1680.48, 354.44) and (1882.73, 1936.24) (flow-40); `make check-topmetal2-grid`
does the same on the placed database's grid in CI.

Release 3.1 is a full-layer revision that carries the six mends of release 3.0 (commit 26736e4, kept in
`runs/releases.md`) and completes the last of them in timing; release 3.2 carries them unchanged. Each
of the six faults lost or corrupted data with legal input at a reset or a clock crossing:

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

Its closing run, signoff-18, is one `make signoff` (`SIGNOFF_ARGS=--record`) with an empty HOME on 8
threads, from 07:27, on flow-41's clone at commit 49fdbb8, whose stages make found up to date, since
flow-41 had built them with the same inputs. The record check wrote the run's 15 figures to
`runs/signoff.csv`, which came out byte for byte as release 3.1's (record-40). The driver's
`check-topmetal2` step failed on the check's own fault, a relative report path, mended at 92d7f26, and
the mended check then passed on the same GDS; the driver's other steps ran as written. `signoff run
--release` did not run on this build.

**Verdict: SIGNOFF OPEN** in signoff-18, so release 3.2 is not signed off. 23 checks passed, DRC (3 of
3) and LVS (31 of 31) among them, and every check that did not pass is listed in `signoff/pending`. The
mutant check catches 25 of the 30 mutants drawn over all modules, 83.3% against 85%, and 19 of 20 in
control logic (95%), with release 3.1's survivors. No run of the bench with inputs that the interface
specification allows tells any of the five survivors from the design (mutants-06, mutants-07): one is
equivalent, one changes a register only between two values that the specification allows, one needs a
crossing more than twice its bound late, one inverts an address bit of the deferred memory at every
access, and one leaves a node macro's write port enabled at the edge after a reset starts, which
differs only in the reset's timing; the bench does not simulate that timing, and `check-reset-paths`,
which does, fails on it. The four `tool:` rows are open as before: gatesim, power, IR and routing
top_layer, each tried again in signoff 1.6d with the same result.

Setup is +0.082 ns (`u_bank0_lo` `A_DOUT[48]` to `read_word[48]`) and hold +0.070 ns, as in release
3.1. `make check-reset-paths` passes at both corners: the gate holds all 12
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
| core clock 115.2 MHz (8.6806 ns), setup at the slow corner | met: +0.082 ns; typical +0.542, fast +0.621 | signoff-18 |
| hold at the fast corner, 50 ps uncertainty | met in both modes at every corner, worst +0.070 ns | signoff-18 |
| raster data 1.0 to 4.5 ns after each forwarded edge | met at every corner, at every count from 5% below each corner's count less one to 5% above it plus one and at both fine taps: slow +0.108 / +0.118 ns (setup / hold), typical +0.317 / +0.305, fast +0.406 / +0.433 | `check-raster-window`, signoff-18 |
| host input delay 9 ns max, 2 ns min; SPI 40% each way | met: every port group meets its budget in both modes at every corner, the raster rows included | `make io-timing`, signoff-18 |
| sensor arcs closed at both corners against the team's Liberty | met: every arc of the 15 sensor pins in both modes, both sensor views read; worst hold +0.152 ns (`channel`) | `make sensor-arcs`, signoff-18 |
| output 12.5 million records per second | 12.5 records per us, on the RTL and on both netlists from every start | signoff-18 bench, `check-gatesim` |
| walker one node every 2 core cycles | 2.0 cycles per node | signoff-18 bench, `test=walk` |
| update to parameter memory within 12 core cycles | 5.35 to 6.17 core cycles over 48 clock phases | `make check-latency`, signoff-18 |
| about 31,000 standard cells, `STACK_DEPTH` 12 to 24 | 27,285 after synthesis at 24 by the command's count (24,077 without buffers and ties); 36,704 instances routed | signoff-18, `make check-views` |
| core utilization 52% | 54.41% routed, 54.2% without the 8,295 um2 of spare cells and their ties; the floorplan check allows 52% | `check-floorplan-final`, signoff-18 |
| core long side from the interface pads | core 2,620.8 x 1,549.8 um, die 3,361 x 2,291 um (7.70 mm2, the locked outline) | signoff-18 |
| full scan, at most 8 chains, no mixed domains | 8 chains (5 `core_clk` of 1,035 to 1,039, `host_clk` 271, `out_clk` 620, `spi_sclk` 118); all 8 shift over 2,086 cycles | `make scan-shift`, signoff-18 |
| scan mode timing | setup and hold met at every corner; `out_clk`'s scan port skew 0.972 ns against 1.2 | signoff-18 |
| signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2 | signal wires on Metal2 to Metal5; the command counts the 41 signal ports on the bond pads' TopMetal2 as routing (a `tool:` row) | signoff-18 |
| seal ring and fill | in the GDS; the kit's density rules pass | signoff-18 |
| static IR drop within 3% per rail | VDD 15.30 mV (1.42%), VSS 5.92 mV (0.55%) at the workload's activity, slow corner | `make check-ir`, signoff-18 |
| DRC, LVS | both pass: the kit's DRC with its density rules, LVS 31 of 31 items; the kit's TopMetal2 rules with the recommended TM2.bR, and TM2.bR as its table states it, give no marker | signoff-18, `make check-topmetal2` |
| mutants 85% (70% in control logic), coverage 90% lines and branches | not met for mutants over all modules: 25 of 30 (83.3%), listed in `signoff/pending`; control logic 19 of 20 (95%); lines 99.67%, branches 98.95% | signoff-18 |

Release 3.1 (commit 772cf39, flow-39, signoff-16 and signoff-17), release 3.0 and earlier releases are
kept in `runs/releases.md`, with the commands that rebuild them from their commits. The ECO stages in
`eco/` (functional change on a released routed database) are not used by release 3.2's layout, which
is built by the whole flow like release 3.1's; they last ran end to end at commit b161893 (eco-04, on flow-26's build), and
neither `make ci` nor `make signoff` runs them.

## Open items

- Tap check (`check-taps`, signoff-18, as in signoff-16): the layout counts 85, 134 and 202 where the constraints time 86, 134 and 203. The codes are the constraints' at every corner, and every position lies within 0.020 ns of its balance (slow -0.0074, typical -0.0080, fast -0.0145 ns), so only two count equalities miss. Release 3.0 counted 85, 133 and 201, release 2.1 85, 134 and 202. S and B were fitted to flow-30, and every layout since has moved the balances by up to 0.020 ns and the counts by one or two. Four refits of B on release 2.1's sources were set aside (flow-32 to flow-35, in `signoff/pending`). The next step is the constraints' counts taken from a layout of the same sources, with S = 36 if the balances ask for it. The window itself is met at every corner over every count that either set gives.
- Routed utilization 54.41% against 52%, 54.2% without the spare cells (signoff-18, as in signoff-16; release 3.0 54.42%, release 2.1 54.3%, release 2.0 54.1%, release 1.1 53.7%). The placed figure is listed as the CI floorplan check's row. Four attempts on release 1.1 are recorded (area-01a to area-01c, area-02). Scan replacement alone adds 89,893 um2 (flow-39).
- Closing FRAME_END: its frame number is 0, which a FRAME_END written at the end of a walk also carries in every 65,536th frame after `rst_n` or a core reset, so in that frame the raster chip cannot tell the two apart by the record alone. After an output reset alone, the packer's remaining records of the cut frame and its own FRAME_END follow the closing record (interface specification, Records).
- The SPI target's `armed` register is a kit flop with set and reset (`sg13g2_sdfbbp_1`) in the RTL. The bench opens and closes one SPI session with no clock before the first `rst_n`, since a two-state simulation from a random start otherwise sees no fall of the session reset. The first transaction after `rst_n` may start once `spi_cs_n` has been high for 50 ns with `rst_n` high (interface specification, SPI control port).
- The sensor sequencer's wait after a reset ends at `done` or after 64 core cycles; it is safe only while the sensor converts in at most 48 core cycles, the figure of its model and of the chip specification, which no check of this project can measure on the black box.
- The host reset's wait of four core cycles of `host_between_updates` covers the 8.0 ns bound of each crossing, up to one period of clock skew and one metastable stage; the constraints bound each route alone, so that the write pointer arrives first rests on that bound (chip specification, Clocking and resets).
- Calibration clamps: with S = 35 and B = -37 the upper clamp is reached from count 232, and the count's own clamps, 64 and 240, by the bench's replica delays (bench-10). The lower clamp (p < 0) cannot be reached by any count, since p is at least 2,277, so its lines stay uncovered.
- The count's priority over 176 samples has no bench case with a bubble, since the stand-in cells cannot make one (design review W11). The 18-bit position of W12 is not exercised at S and B beyond the release's, whose positions end at 8,437.
- Gate-level, power and IR runs of the sign-off command stop on its flattening of the kit's analog pad model (`tool:` rows, tried again in signoff-16, signoff-17 and signoff-18 with the same result); `check-gatesim`, `make power` and `check-ir` stand in.
- The command counts the 41 signal ports on the bond pads' TopMetal2 as routing above Metal5 (`tool:` row); no signal wire runs there.
- The bench's runs take 463 s in all against the design file's 40 s, since every line buffer and replica cell has a stand-in process (signoff-18; 598 s in signoff-16, beside other runs; 416 s in signoff-15, before the plain-assignment buffer stand-in). Mutants then take about an hour, so `make ci` runs lock, design, bench and coverage, and `make signoff` runs the mutants.
- The hand-off timing models and SPEF come from the flow's own extraction and leave out the 5% derate (views-02). The command reads one sensor view per corner; `make sensor-arcs` reads both at each corner.
- The mutant check misses its bar by one mutant (signoff-16, signoff-17, signoff-18): 25 of 30 over all modules (83.3%, at least 85%), 19 of 20 in control logic; the row in `signoff/pending` gives each survivor's cause. `between_history[2]` stuck at 1 shortens the host reset's wait to three cycles, which loses an update only with the write pointer more than 17.4 ns late, over twice the crossing's 8.0 ns bound; `report_count` without reset changes `DELAY_CTRL`'s count after an output reset between 0 and the previous count, which the interface specification both allows; the output FIFO's `full` without reset is equivalent, since the packer holds nothing while it differs (mutants-06). An inverted address bit of the deferred memory (mutant 4) only permutes its words; the command sets such a mutant aside by rule, but its proof stops at its CPU limit. The enable of `u_bank0_hi`'s port A held high (mutant 26) differs from the design only in the reset's timing: in a zero-delay run the clear makes the port idle in the same time step as the gate falls, and a stand-in that delayed the clear would let through only a whole write, which the specification allows; `check-reset-paths`, which times the reset, fails on it (mutants-07). The write enable of bit 37 of update FIFO entry 2 (control logic) matters only when an entry is still unread at the next write, which needs a core clock below about half of 115.2 MHz. Two coverage branches have no test that a legal input reaches in a short run (runs/mutants.rst).
- The general ECO stages in `eco/` last ran end to end in eco-04, at commit b161893 (base flow-26): equivalence of the RTL with the ECO's routed netlist passed and the route was clean, and setup missed by 0.043 ns on two node SRAM address endpoints behind clock trunks that the router drew longer. DRC, LVS and the bench were not run on the ECO build. Release 3.2's layout does not use them, and neither `make ci` nor `make signoff` runs them.
- The sign-off equivalence compares the netlists only with `test_mode` and `scan_enable` low. Test-mode logic is covered by the gate-level `test=spi` run and by scan shift (design review, row G1).
- `signoff run --release` did not run on release 3.2's build; the lock was compared by `signoff lock`.
- The skew ECO's two new rules, resizing the small buffers on a path into an SRAM input and removing a falling-edge clock leaf with one register, were found on flow-39 and have run on the layout of these sources alone: flow-39, and flow-40 and flow-41, where they act on flow-39's register, nine buffers and clock leaf.
- TM2.bR: the kit's deck measures its recommended rule TM2.bR by a separation check between TopMetal2 and its parts wider than 5 um, which gives no marker where two wide lines face each other; release 3.1's ring passed the deck, flat and deep, and the sign-off command's DRC (flow-40, signoff-16). `check-topmetal2` therefore also measures the rule as the kit's rule table states it, with a space check on the merged layer, which finds release 3.1's two markers; that part is the project's own reading of the rule.
- The gate-level bench's stand-in for `sg13g2_dlygate4sd1_1` copies its input in a process that waits on it, the form that made the `sg13g2_buf_1` stand-in miss changes at the start (gatesim-04). Its only instances are the 240 replica cells, which need the delay; a delay cell of that type anywhere else in a netlist would meet the same fault.

## Own checks

The sign-off command does not measure these targets, or stops before it does. Each script was seen to
fail once on a bad input, as its run record says.

| Check | Release 3.2, signoff-18 | Release 3.1, signoff-16 |
|---|---|---|
| four-state reset (`make check-reset-x`, `make check-reset-x-netlist`) | pass on the RTL and on both netlists: 5,780 to 6,270 checks a run, none X or Z | the same |
| update latency (`make check-latency`) | pass: 5.35 to 6.17 core cycles, limit 12 | the same |
| host reset crossing (`make check-host-crossing`) | pass: no update lost at any of 401 request times with the write side 0, 1, 3 and 8 ns late | the same |
| SRAM inputs at `rst_n` (`make check-sram-reset`) | pass: no SRAM input changes off its clock edge at eight resets, with writes on every write port (zero-delay; the timing of the same event is `check-reset-paths`' row) | the same |
| reset assertion paths (`make check-reset-paths`) | pass at both corners: the gate holds all 12 write ports; the read ports meet setup by +2.576 ns (slow) and +6.078 ns (fast) and better, every input hold by +0.759 ns (slow) and +0.254 ns (fast) and better | the same |
| scan shift (`make scan-shift`) | pass: 8 of 8 chains over 2,086 cycles, `out_clk`'s chain of 620 | the same |
| calibrated taps (`make check-taps`) | fail (listed): counts 85, 134 and 202 against the constraints' 86, 134 and 203 at the same codes; residuals -0.0074, -0.0080 and -0.0145 ns, within 0.020 | the same |
| raster window (`make check-raster-window`) | pass at every corner: slow +0.108 / +0.118 ns, typical +0.317 / +0.305, fast +0.406 / +0.433 | the same |
| raster codes, columns (`make raster-codes`, `make check-columns`) | pass; 17 columns of 79 cells alike | the same |
| floorplan (`make check-floorplan-final`) | fail (listed) on 1 of 21: utilization 54.41% (54.2% without spares) | the same |
| spare list, hand-off views (`make check-spares`, `make check-views`) | pass: 376 spares; 36,704 instances, 77 arcs a corner | the same |
| sensor arcs (`make sensor-arcs`) | pass: every arc of the 15 sensor pins at both corners, worst hold +0.152 ns | the same |
| port timing (`make io-timing`) | pass: every port meets its budget in every mode at every corner; raster outputs +0.212 / +0.290 ns slow, +0.542 / +0.553 fast | the same |
| static IR drop (`make check-ir`) | pass: VDD 15.30 mV (1.42%), VSS 5.92 mV (0.55%), limit 3% | pass: VDD 15.30 mV (1.42%), VSS 5.93 mV (0.55%), limit 3% |
| power (`make power`) | VDD 26.4 mW (24.4 mA) at the slow corner, 33.0 mW (27.5 mA) at typical; IOVDD 14.0 mA slow, 15.8 mA typical | the same |
| gate-level runs (`make check-gatesim`) | pass: 96 of 96, the routed netlist from random start 2 among them; the longest run 757 s of its 1,800 s limit | pass: 96 of 96; the longest run 849 s |
| TopMetal2 rules with TM2.bR (`make check-topmetal2`; `make check-topmetal2-grid` on the placed grid in CI) | pass: no marker from the kit's deck or from TM2.bR as its rule table states it, on the GDS (flow-41) and on the placed grid | fail: two TM2.bR markers of the rule's statement, the ring's south and north sides 4.0 um apart, at (1680.48, 354.44) and (1882.73, 1936.24); the kit's deck gives none (flow-40) |

## Use

Tools: the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, and the IHP SG13G2 kit in `$PDK_ROOT`.
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sensor view check, pad table, host reset crossing bench, `signoff run --only lock,design,bench,coverage` beside the SRAM reset bench and the flow through placement with its constraint, floorplan and TopMetal2 grid checks, the reset path check on the synthesized netlist, `signoff run --early` on the placed database |
| `make signoff` | the chip to GDS and its hand-off views, then its `signoff run` and own checks, the gate-level runs and netlist checks beside the sign-off command (flow-28 and signoff-11 took 2 h 58 min on 8 threads); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make final`, `make gds`, `make views` | the routed database, the GDS with seal ring and fill, and the hand-off views in `build/wre_chip/views/` (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes at three corners, the sensor's views, the pad table), described in `doc/integration.rst` |
| `make check-views` | reads every hand-off view back in the tool that consumes it |
| `make pad-doc`, `make check-pad-doc` | writes the specification's pad table from `flow/pad_table.csv`, or checks the two agree |
| `make check-topmetal2`, `make check-topmetal2-grid` | the kit's TopMetal2 rules with its recommended rules, TM2.bR among them, and TM2.bR as the kit's rule table states it, on the GDS, or on the power grid's TopMetal2 of the placed database (`TOPMETAL2_GDS`, `TOPMETAL2_GRID_ODB`) |
| `make check-floorplan-final` | keep-out, sensor supply, pad order, macros, supplies, utilization and routing layers of the routed database |
| `make scan-shift`, `make check-reset-x`, `make check-reset-x-netlist`, `make check-latency` | scan chains in Icarus, four-state reset check of the RTL and of both netlists, update latency over 48 clock phases |
| `make check-host-crossing`, `make check-sram-reset` | host reset against a streaming host with the update FIFO's write pointer late (Icarus), and the SRAM macros' inputs when `rst_n` falls between clock edges (Verilator) |
| `make check-reset-paths`, `make check-reset-paths-netlist` | the reset's assertion from each domain's synchronizer through the registers' clear arcs to every SRAM input at the slow and fast corners on the sign-off extraction: hold on every input, every write port's enable held at 0 by the SRAM enable gate at the next edge, setup on the other ports; the gate, its source and the held ports on the synthesized netlist |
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
