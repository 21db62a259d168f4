Runs
====

Every run that decided something has a record in this folder. Figures are at the slow corner
(1.08 V, 125 C) with 5% derate and the specification's uncertainty; placement runs use ideal clocks and
placement parasitics. Flow runs used 4 threads up to flow-05 and 8 from flow-06 on.

============= ================== ================== ========= ======== ====== ======== ===== ==============
Run           Stage reached      Change             WNS (ns)  TNS (ns) Hold   Overflow DRC   Cell area um2
============= ================== ================== ========= ======== ====== ======== ===== ==============
flow-01       synthesis          first real RTL     n/a       n/a      n/a    n/a      n/a   432,972 (wrong)
flow-02       placement          flops mapped       -0.332    n/a      n/a    2        n/a   n/a
flow-03       placement          routability off    -0.046    n/a      n/a    1        n/a   n/a
flow-04       placement          CI configuration   -0.081    -84.2    n/a    1        n/a   509,855
flow-05       placement          clean-clone CI     -0.106    n/a      n/a    n/a      n/a   509,721
bench-01      RTL bench          first integration  n/a       n/a      n/a    n/a      n/a   n/a
bench-02      RTL bench          pad input register n/a       n/a      n/a    n/a      n/a   n/a
mutants-01    mutant check       first run          n/a       n/a      n/a    n/a      n/a   n/a
mutants-02    mutant check       bench SPI driver   n/a       n/a      n/a    n/a      n/a   n/a
mutants-03    mutant check       new bench cases    n/a       n/a      n/a    n/a      n/a   n/a
bench-05      RTL bench          closure cases      n/a       n/a      n/a    n/a      n/a   n/a
mutants-05    mutant check       closure cases      n/a       n/a      n/a    n/a      n/a   n/a
flow-06       clock tree         delay line kept    +0.536    n/a      n/a    0        n/a   n/a
flow-07       GDS, signoff-01    first routed chip  -2.701    -614.2   -0.934 0        n/a   691,141
flow-08       GDS, signoff-02    signoff-01 fixes   -3.114    -840.8   -2.068 0        n/a   691,880
own-01        own checks         flow-08            n/a       n/a      n/a    n/a      n/a   n/a
flow-09       detailed route     node row, layer RC -0.744    -1.9     -1.802 0        n/a   687,600
flow-10       GDS, signoff-03    antenna ECO        -0.210    -0.99    -0.414 0        0     718,065
own-02        own checks         flow-10            n/a       n/a      n/a    n/a      n/a   n/a
crossings-03  crossings          flow-10, list      n/a       n/a      n/a    n/a      n/a   n/a
record-03     figures record     flow-10            n/a       n/a      n/a    n/a      n/a   n/a
timing-04     timing checks      scan hold cut      -0.210    -0.99    +0.031 n/a      n/a   n/a
power-01      power, routing     flow-10, 1.6d      n/a       n/a      n/a    n/a      n/a   n/a
views-01      floorplan check    flow-10, pad table n/a       n/a      n/a    n/a      n/a   718,065
views-02      hand-off views     flow-10, read-back n/a       n/a      n/a    n/a      n/a   n/a
io-01         I/O, sensor arcs   flow-10, reports   n/a       n/a      n/a    n/a      n/a   n/a
bench-06      RTL bench          reset sweeps       n/a       n/a      n/a    n/a      n/a   n/a
window-01     raster budget      flow-10, by stage  n/a       n/a      n/a    n/a      n/a   n/a
window-02     sdc, exceptions    DDR data check     n/a       n/a      n/a    n/a      n/a   n/a
gatesim-01    gate-level runs    flow-10, 4 starts  n/a       n/a      n/a    n/a      n/a   n/a
review-01     design review      planned output     n/a       n/a      n/a    n/a      n/a   n/a
flow-11       final, timing-05   leaves, timing ECO -0.174    -0.62    +0.025 0        n/a   n/a
timing-05     timing checks      flow-11            -0.174    -0.62    +0.025 n/a      n/a   n/a
flow-12       final, signoff-04  SRAM buffers, skew -0.236    -0.33    +0.017 0        rec.  725,878
area-01a      global route       gated clock trees  -0.126    n/a      +0.075 0        n/a   691,749
area-01b      global route       shared SRAM ties   -0.018    n/a      +0.060 0        n/a   675,401
area-01c      global route       long wires 800 um  -0.252    n/a      +0.080 0        n/a   655,291
reset-x-01    own check          reset X bench      n/a       n/a      n/a    n/a      n/a   n/a
flow-13       GDS, signoff-05    release build      +0.061    0        +0.027 0        0     687,017
timing-06     timing checks      flow-13            +0.061    0        +0.027 n/a      n/a   n/a
release-01    release bars       flow-13            +0.061    0        +0.027 n/a      0     687,017
flow-14a      final, timing      clock leaves, ECO  met       0        met    0        n/a   n/a
flow-15a      final, timing      SRAM input buffers -0.305    -0.40    +0.050 0        n/a   n/a
flow-15c      final, timing      ECO upsizing, buf  -0.062    -0.12    +0.050 0        n/a   n/a
flow-15d      final, timing      SRAM output nets   met       0        +0.047 0        n/a   691,827
window-03     raster budget      offset, flow-15d   n/a       n/a      n/a    n/a      n/a   n/a
flow-16       GDS, signoff-06    clean 1af087f      +0.023    0        +0.047 0        0     691,827
flow-17       GDS, signoff-07    clean, calib       -0.115    -0.32    +0.017 0        0     690,470
flow-18       final, timing      columns, calib     -0.047    -0.12    -0.154 0        n/a   n/a
flow-19       final, timing      columns, release   -0.010    -0.01    +0.047 0        n/a   n/a
flow-20       final, timing      ECO setup margin   +0.003    0        +0.047 0        n/a   n/a
columns-01    raster budget      flow-18, flow-19   n/a       n/a      n/a    n/a      n/a   n/a
node-01a      global route       read regs, walker  -0.061    n/a      +0.079 0        n/a   n/a
node-01b      final, timing      read word fixed    +0.052    0        -0.009 0        n/a   691,640
area-02       global route       reset trees        -0.018    n/a      +0.080 0        n/a   683,604
flow-21       GDS, signoff-08    release 1.1        +0.003    0        +0.047 0        0     691,932
flow-22       GDS, signoff-09    trees, read regs   +0.025    0        +0.005 0        0     683,882
flow-23       final, timing      sensor, leaves     -0.035    -0.035   +0.055 0        n/a   686,585
release-02    release bars       flow-21            +0.003    0        +0.047 n/a      0     691,932
fine-01       final, timing      fine stage, cols.  -0.059    -0.27    +0.057 0        n/a   604,322
sensor-01     final, timing      sensor delays      +0.052    0        +0.057 0        n/a   n/a
eco-01 eco4   ECO final, timing  fine stage ECO     +0.003    0        -0.075 0        n/a   705,340
eco-01 eco9   ECO final, signoff fine stage ECO     +0.003    0        -0.365 0        n/a   704,994
eco-01 eco11  ECO GDS, signoff   fine stage ECO     -0.0004   -0.0004  -0.133 0        0     704,983
eco-01 eco12b ECO GDS, signoff   repair round       +0.003    0        +0.063 0        0     705,856
eco-01 eco14  ECO GDS, signoff   refitted, B = -87  +0.003    0        +0.055 0        n/a   705,745
eco-02        GDS, ECO, signoff  release 1.2        +0.003    0        +0.055 0        0     705,745
release-03    release bars       eco-02             +0.003    0        +0.055 n/a      0     705,745
bench-08      RTL bench          release 2.0 output n/a       n/a      n/a    n/a      n/a   n/a
flow-24       final, timing      2.0, short cells   -0.105    -0.11    +0.023 0        n/a   n/a
flow-25       final, timing      2.0, buffer line   +0.051    0        +0.072 0        n/a   709,488
spares-01     GDS, signoff       spare cells        +0.025    0        +0.027 0        n/a   700,843
bench-09      RTL bench          buffer line        n/a       n/a      n/a    n/a      n/a   n/a
flow-26       GDS, signoff-10    2.0, first closing +0.018    0        +0.040 0        0     709,660
release-04    release bars       flow-26            +0.018    0        +0.040 n/a      0     709,660
reset-x-02    own check          2.0 netlists       n/a       n/a      n/a    n/a      n/a   n/a
flow-27       final, timing      reset bypass, B    +0.016    0        +0.057 0        n/a   710,136
flow-28       GDS, signoff-11    release 2.0        +0.016    0        +0.057 0        0     710,136
release-05    release bars       flow-27            +0.016    0        +0.057 n/a      0     710,136
eco-03        ECO patch          general ECO stages n/a       n/a      n/a    n/a      n/a   n/a
signoff-12    tool rows again    flow-27            n/a       n/a      n/a    n/a      n/a   n/a
eco-04        ECO final, signoff general ECO stages -0.043    -0.044   +0.040 0        n/a   712,050
bench-10      RTL bench          2.1 replica        n/a       n/a      n/a    n/a      n/a   n/a
review-02     design review      2.1 output path    n/a       n/a      n/a    n/a      n/a   n/a
flow-29       global route       sd1 replica        n/a       n/a      n/a    0        n/a   n/a
flow-30       final, own checks  equal tap loads    +0.076    0        +0.132 0        n/a   n/a
flow-31       GDS, signoff-13    2.1 sources        +0.058    0        +0.068 0        0     717,994
record-31     figures record     flow-31            +0.058    0        +0.068 n/a      n/a   717,994
flow-32       final, sign-off    refit B = -76      -0.037    -0.037   +0.054 0        n/a   716,650
flow-33       final, sign-off    refit B = -53      +0.027    0        +0.065 0        n/a   n/a
flow-34       final, sign-off    refit B = -75      -0.021    -0.021   +0.037 0        n/a   n/a
flow-35       final, sign-off    refit B = -78      -0.037    -0.037   +0.055 0        n/a   n/a
flow-36       GDS, signoff-14    release 2.1        +0.058    0        +0.068 0        0     717,994
release-06    release bars       flow-36            +0.058    0        +0.068 n/a      0     717,994
bench-11      RTL bench          six fault tests    n/a       n/a      n/a    n/a      n/a   n/a
ci-37         placement (CI)     release 3.0 RTL    n/a       n/a      n/a    n/a      n/a   n/a
flow-37       final, sign-off    release 3.0 RTL    -0.051    -0.051   +0.053 0        n/a   n/a
flow-38       GDS, signoff-15    release 3.0, skew  +0.042    0        +0.053 0        0     722,870
gatesim-03    gate-level runs    flow-37, start 2   n/a       n/a      n/a    n/a      n/a   n/a
bench-12      RTL bench          survivor analysis  n/a       n/a      n/a    n/a      n/a   n/a
mutants-06    mutant check       survivor analysis  n/a       n/a      n/a    n/a      n/a   n/a
gatesim-04    gate-level runs    buffer stand-in    n/a       n/a      n/a    n/a      n/a   n/a
flow-39       GDS, signoff-16    release 3.1 RTL    +0.082    0        +0.070 0        0     722,780
mutants-07    mutant check       survivor analysis  n/a       n/a      n/a    n/a      n/a   n/a
signoff-17    sign-off command   flow-39, pending   +0.082    0        +0.070 0        0     722,780
flow-40       GDS                release 3.1 again  n/a       n/a      n/a    0        n/a   n/a
flow-41       GDS, signoff-18    ring rails 5 um    +0.082    0        +0.070 0        0     722,780
============= ================== ================== ========= ======== ====== ======== ===== ==============

WNS is that of ``core_clk`` until flow-06, and from flow-07 the sign-off command's worst setup slack
of the func mode at the slow corner, raster window aside, with its TNS; hold is the worst of both modes and all corners.
area-01a to area-01c give ``core_clk`` setup and the worst hold from the global route stage's own
reports, raster window aside, and the cell area at that stage. flow-06 was judged at placement parasitics with both corners loaded. DRC is n/a where the kit's deck
was not run on that layout (see flow-08). flow-05 is the flow step of ``.ci/run`` on a fresh clone of commit
d844023 (12 min 45 s for the whole CI); it differs from flow-04 by the SDC's rounded uncertainty and the
analog pad derate. Hold, DRC and the fast corner come with the clock tree and routing.

``runs/signoff.csv`` holds the figures that the sign-off command's record check compares a run with. It is
written by ``signoff run --record`` and was last written from flow-21, by a run of every check but DRC
and LVS on its build (see flow-21); flow-15d's figures were in it before, and release 1.0's record was
flow-13's. flow-16 reproduces flow-15d's
figures exactly (signoff-06's record check: 17 of 17). flow-17 is the clean-checkout run of branch
``calib`` (window-03); flow-18 to flow-20 are test layouts of the output columns (columns-01), and
flow-18's hold is the raster hold at tap 3. flow-21 is release 1.1's clean-checkout run, and
``runs/signoff.csv`` now holds its figures; release-02 is ``signoff run --release`` on its build.
flow-22 is the clean-checkout run of the node read registers and trees, whose hold is the sensor's
``result[5]``. node-01b, fine-01 and sensor-01 give the sign-off command's slack on their layouts.
The eco-01 rows are ECO builds on flow-21's routed database, judged by the sign-off command on the ECO
configuration; eco9 left 224 nets open, which its overflow column does not show. eco11's DRC and LVS
ran after its record; eco14's sign-off run left out DRC and LVS. eco-02 is release 1.2's clean-checkout
run, which rebuilt flow-21 to the last digit and made eco14's layout again, to the last digit;
release-03 is ``signoff run --release`` on its ECO build, views-03 the hand-off view check on it and
gatesim-02 a rerun of its 7 timed-out gate-level runs (all in eco-02's record). ``runs/signoff.csv`` holds eco14's figures for the ECO configuration,
written by ``signoff run --record`` with the checks that give them (eco-01), and eco-02's record check
finds all 17 within 2%. For release 2.0, ``runs/signoff.csv`` holds flow-27's figures, written the
same way on its build. flow-28, the clean-checkout run of release 2.0's commit, rebuilt flow-27 byte for
byte (netlist and DEF), and signoff-11's record check finds all 17 within their bounds. release-05 is
``signoff run --release`` on flow-27's build, and eco-03 the first end-to-end attempt of the general ECO
stages. signoff-12 runs the four ``tool:`` rows' checks again on flow-27's build. eco-04 is the general ECO
stages' first complete run, on flow-26's build, judged by the sign-off command without DRC and LVS. flow-29
and flow-30 are the first layouts of release 2.1's replica; flow-29 was stopped in detailed routing, and
flow-30's slack and hold are the flow's own final report's, since only the sign-off command's
extraction was run on it. flow-31 is the clean-checkout run of release 2.1's sources (commit 0b163f9), and
record-31 writes its figures to ``runs/signoff.csv`` (both in signoff-13). flow-32 and flow-33 are refits
of the offset on those sources, judged by the sign-off command's timing checks without DRC, LVS,
mutants and gate-level runs, and so are flow-34 and flow-35. flow-36 is release 2.1's closing run, a
clean-checkout run of commit e6a54e2 that rebuilt flow-31 byte for byte, and release-06 is
``signoff run --release`` on its build (both in signoff-14). bench-11 holds the tests of six faults of
release 2.1 at resets and clock crossings, run on release 2.1's RTL and on release 3.0's. ci-37 is the
CI run of commit 5b00a48 on a fresh clone, whose placed utilization the CI floorplan check lists.
flow-37 is the first layout of release 3.0's sources, judged by the sign-off command's timing checks
alone; flow-38 is release 3.0's closing run, which ran the skew ECO and everything after it on flow-37's
stages up to the eco stage, and ``runs/signoff.csv`` holds its figures (record-38, in signoff-15).
gatesim-03 runs two of the failing gate-level runs on flow-37's routed netlist (in signoff-15).
bench-12 and mutants-06 run the bench and the mutant check again on release 3.0's sources, with the
analysis of the five survivors of signoff-15 (in mutants-06).
gatesim-04 finds the cause of the routed netlist's gate-level failures from random start 2 in the bench's buffer stand-in.
flow-39 is the layout of release 3.1, with the SRAM enable gate and two more rules of the skew ECO, judged
after each revision of that stage by the sign-off command's timing checks; signoff-16 is release 3.1's
closing run on its build, and ``runs/signoff.csv`` holds its figures (record-40).
mutants-07 follows the two new survivors of signoff-16 and gives the mutant check of signoff-17, the
sign-off command run again on flow-39's build once the mutant check's miss was listed as pending.
flow-40 rebuilds release 3.1 on a new machine, with flow-39's figures at every stage, and finds its core
ring's two TM2.bR markers with the new check ``check-topmetal2``; flow-41 is release 3.2's layout, the
ring's rails 5 um apart, and signoff-18 its closing run, whose figures equal signoff-16's.

.. toctree::

   flow-01
   flow-04
   flow-06
   flow-07
   flow-08
   flow-09
   flow-10
   signoff-03
   area-01
   own-01
   own-02
   power-01
   views-01
   views-02
   io-01
   window-01
   window-02
   window-03
   flow-16
   columns-01
   node-01
   area-02
   flow-21
   flow-22
   flow-23
   flow-24
   flow-25
   flow-26
   flow-27
   flow-28
   fine-01
   sensor-01
   eco-01
   eco-02
   eco-03
   eco-04
   flow-29
   flow-30
   signoff-13
   flow-32
   flow-33
   flow-34
   flow-35
   signoff-14
   bench-11
   flow-37
   signoff-15
   mutants-06
   gatesim-04
   flow-39
   signoff-16
   mutants-07
   signoff-17
   flow-40
   flow-41
   signoff-18
   review-02
   signoff-12
   spares-01
   gatesim-01
   review-01
   flow-11
   flow-12
   reset-x-01
   flow-13
   flow-14a
   flow-15
   bench-01
   mutants
   bench-06
   bench-08
   bench-09
   bench-10
   reset-x-02
