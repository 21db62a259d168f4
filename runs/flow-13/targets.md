# Release 1.0: targets against signoff-05 (flow-13), as the README gave them at the release

| Target (requirements) | Measured | Run |
|---|---|---|
| core clock 115.2 MHz (8.6806 ns), setup at the slow corner | met: +0.061 ns (walker context write into the upper node SRAM's address); typical and fast met | signoff-05 |
| hold at the fast corner, 50 ps uncertainty | met in both modes at every corner, worst +0.027 ns (sensor `result[9]` at the fast corner) | signoff-05 |
| raster data 1.0 to 4.5 ns after each forwarded edge | fast corner met at its calibrated tap 10 (+0.064 ns); slow -0.965 ns at tap 4, typical -0.454 ns at tap 7 | signoff-05, `check-raster-window` |
| host input delay 9 ns max, 2 ns min; SPI 40% each way | met at the slow and fast corners in both modes: host inputs +9.563 / +1.202 ns at the slow corner, SPI ports met by over 11 ns of setup | signoff-05, `make io-timing` |
| sensor arcs closed at both corners against the team's Liberty | met: every arc of the 15 sensor pins at both corners in both modes, with both sensor views read; worst hold +0.006 ns (`result[9]`, fast corner) | signoff-05, `make sensor-arcs` |
| I/O timing reports | every port group met at the slow and fast corners in both modes but the raster outputs (slow -1.013 ns at tap 4, fast drift tap 11 -0.242 ns) | signoff-05, `make io-timing` |
| output 12.5 million records per second | 12.5 records per us, on the RTL and on the synthesized and routed netlists | signoff-05 bench, `check-gatesim` |
| walker one node every 2 core cycles | 2.0 cycles per node | signoff-05 bench, `test=walk` |
| update to parameter memory within 12 core cycles | 5.35 to 6.17 core cycles over 48 clock phases | `make check-latency`, signoff-05 |
| about 31,000 standard cells, `STACK_DEPTH` 12 to 24 | 25,429 after synthesis (23,281 without buffers and ties) at 24; 33,464 placed and routed | signoff-05 |
| core utilization 52% | 53.5% routed (54.5% in signoff-04); the floorplan check allows 52% | signoff-05 |
| core long side from the interface pads | core 2,620.8 x 1,549.8 um, die 3,361 x 2,291 um (7.70 mm2, the locked outline) | signoff-05 |
| full scan, at most 8 chains, no mixed domains | 8 chains (5 core_clk of 1,031 to 1,037, host_clk 268, out_clk 471, spi_sclk 117); all 8 shift over 2,082 cycles | `make scan-shift`, signoff-05 |
| scan mode timing | setup and hold met at every corner (worst hold +0.027 ns at the fast corner); `out_clk`'s scan port skew 0.942 ns, 1.2 ns allowed | signoff-05 |
| signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2 | signal wires on Metal2 to Metal5, none on TopMetal1 or TopMetal2; the command counts the 41 signal ports, which sit on the bond pads' TopMetal2, as routing (a `tool:` row) | signoff-05 |
| seal ring and fill | in the GDS; the kit's density rules pass | signoff-05 |
| static IR drop within 3% per rail | VDD 8.89 mV (0.82%), VSS 7.20 mV (0.67%) at the workload's activity and the slow corner by the own check; the command's IR check stops in its netlist flattening (a `tool:` row) | `make check-ir`, signoff-05 |
| DRC, LVS | both pass on flow-13's layout: the kit's DRC with its extra and density rules (6,002 s; 2,111 s in release-01), LVS 31 of 31 items (1,584 s) | signoff-05, release-01 |
| mutants 85% (70% in control logic), coverage 90% lines and branches | 28 of 30 and 19 of 20 (93.3%, 95%); lines 99.9%, branches 99.2% | signoff-05 |

