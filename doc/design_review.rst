Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each
row below is a fault that they showed with a concrete case, the fix that the specification now carries,
and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``). Rows S1 to
S6 come from a second reading of the plan and are handled the same way. Row L1 comes from the routed
layout and changed the floorplan. Rows W1 to W7 come from the review of the planned output path before
its RTL was written, with figures from run review-01; release 1.2 built their fixes (run eco-02), and
release 2.0's output path keeps them (chip specification, Output path). Rows E1 to E9 come from the
review of release 1.2's ECO plan for the fine delay stage, with figures from the kit's Liberty and
release 1.1's routed database (flow-21) as each row gives them; that review has no run record of its
own, and the ECO's patches that the rows name are part of release 1.2's commit. Rows V1 to V8 come from a reading of the release 2.0 plan against
the requirements and the records of release 1.2, before its first full run, with figures from the kit's
Liberty and eco-02. Row G1 comes from release 2.0's gate-level runs on the routed netlist (flow-26) and
has its records in flow-27. Rows W8 to W14 come from the review of release 2.1's output path plan and its first RTL,
before its first full run, with figures from the kit's Liberty and flow-29's placement (run review-02).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An SPI write at 20 MHz whose ``spi_cs_n`` rises 25 ns after the last bit clears the shift register
       before the core has taken the word; the write is lost or becomes a write of 0 to address 0.
     - high
     - A holding register, the request toggle and the reply synchronizer are cleared only by ``rst_n``;
       ``spi_cs_n`` clears only the bit counter and shift register. Reads have a turnaround byte.
     - ``test=spi``: writes with ``spi_cs_n`` rising half a period after the last bit, back to back,
       each read back.
   * - R2
     - At the fast corner with 10 pF, falling data against a rising forwarded clock changes 0.55 ns after
       the edge with any fixed delay that still meets 4.5 ns at the slow corner.
     - high
     - Tapped data delay, chosen by measuring a replica line against the ``out_clk`` half period; SPI
       override; sign-off at each corner's chosen tap.
     - ``test=reset_output`` (calibration count and tap); raster port timing at both corners in the sign-off run;
       the window's budget by stage and corner (run window-01), which the fix does not meet at the slow corner.
   * - R3
     - An output-domain reset in the middle of a record with credits outstanding drops ``raster_valid``
       inside the record and clears the credit count while the raster chip still owes credits.
     - high
     - The output reset takes effect at a record boundary; the credit counter and its synchronizer are
       cleared only by ``rst_n``.
     - ``test=reset_output``: reset in mid-record, then a sustained run that checks the credit balance.
   * - R4
     - A core reset after byte 3 of an update lets bytes 4 and 5 into logic in reset; the update is lost
       and later updates are misframed.
     - high
     - Host and core resets are sequences: ``host_busy`` rises, the update in progress completes, then
       the domain is reset.
     - ``test=reset_host`` and ``test=reset_core``, with the reset requested at every byte position.
   * - R5
     - A host reset alone sets the write pointer of the host-to-core FIFO from 6 to 0; the core reads two
       stale entries and reapplies old updates.
     - medium
     - Neither pointer moves until the other side has stopped; both reset together and are released in
       reverse order.
     - ``test=reset_host``: resets timed over a pointer crossing; ``test=reset_cycles``: host and core
       resets in each core cycle of an update's crossing; no update lost or applied twice.
   * - R6
     - A double upset turns a sibling link into an earlier sibling's index, and the walk loops for ever.
     - medium
     - An uncorrectable low half takes the continuation instead of its own links; a walk ends after 1,024
       visits; a read-modify-write into an uncorrectable half is refused.
     - ``test=ecc`` (double errors in the link fields), ``test=walk`` (a host-written link cycle ends at
       the visit limit).
   * - R7
     - A layer ends on a leaf; the walker reads the next layer's root while the hazard checker still
       applies a node update to that layer.
     - medium
     - Layer change is a request and grant; the grant waits until no write to the new layer is in
       flight.
     - ``test=deferred``: a node update to layer L+1 timed at each cycle around the change from layer L;
       the hazard pipeline model in the update ordering models.
   * - R8
     - The platform's 40 um macro halo leaves no room in the 80 um output FIFO channel.
     - medium
     - Placement halos of 10 um on pin edges and 5 um elsewhere, set by the floorplan script.
     - Floorplan check in CI (halos); channel density in the placement run record.
   * - R9
     - 0.85 ns was read as SRAM address setup; it is the slow-corner hold, and a register 0.5 ns from an
       SRAM address misses it.
     - low
     - Every SRAM input driven from a register, with hold padding budgeted at both corners.
     - Hold at the slow and fast corners on SRAM input pins, placement and sign-off runs.
   * - R10
     - 34 mV of drop passes 3% of 1.2 V but fails 3% of the slow corner's 1.08 V.
     - low
     - IR drop analysed at the slow corner, limit 32.4 mV.
     - Sign-off power and IR checks at ``slow_1p08V_125C``.
   * - S1
     - The SRAMs power up random; about half of all halves are uncorrectable, so a read-modify-write
       update can never load them.
     - high
     - Update operations ``NODE_INIT_LO`` and ``NODE_INIT_HI`` write a whole half with fresh check
       bits and read nothing.
     - ``test=ecc``: an uncorrectable half refuses a normal update and is recovered by an init update;
       every run loads nodes with init updates over random contents.
   * - S2
     - The delay tap is chosen only at reset; drift with temperature and supply after the measurement can
       push the data change past 4.5 ns.
     - medium
     - The measurement repeats every 1,024 ``out_clk`` cycles and a new tap takes effect only while no
       record is sent. Temperature and supply move little in the 20 us between two measurements, so
       each corner is also timed one tap either side of its calibrated tap to cover the drift.
     - ``test=reset_output`` (repeated measurement after a change of the clock phase);
       ``make check-raster-window`` at each corner's calibrated tap and its neighbours (flow-21, a listed
       miss at the slow and typical corners); with the fine stage, at counts c - 1, c and c + 1 (fine-01, met
       at every corner in a test layout that is not the design of record).
   * - S3
     - A core reset clears the core side of the SPI request crossing; on release the held toggle looks
       like a new request, and the reset repeats for ever.
     - high
     - Both ends of every toggle crossing (SPI request and reply, credit load) are cleared only by
       ``rst_n``.
     - ``test=reset_core``: core resets in mid-traffic, each followed by checked accesses;
       ``test=reset_cycles``: SPI writes and reads that reach the chip in each core cycle around both
       edges of a core reset's hold, with both toggle values, each write read back.
   * - S4
     - A host that pauses in mid-update when a host or core reset is requested waits for ``host_busy``
       to fall, and the reset waits for the update: deadlock.
     - high
     - ``host_busy`` stops the host only between updates; after 1,024 core cycles the partial update is
       discarded and the reset proceeds.
     - ``test=reset_core`` with a host paused in mid-update.
   * - S5
     - Frame start drains deferred updates while widgets of the previous frame still wait in the queue,
       so a dial of frame N is drawn with frame N+1's value.
     - medium
     - A frame ends only when the widget queue, fetch, generators and packer are empty and FRAME_END is
       written; until then a frame start is held and walked layers stay drawn.
     - ``test=deferred`` with credits withheld at the frame end.
   * - S6
     - A node with an uncorrectable high half is drawn from its corrupt fields.
     - medium
     - An uncorrectable high half culls the node and its subtree, flagged in ``STATUS``.
     - ``test=ecc``: double errors in the high half.
   * - L1
     - With both lower node macros side by side, the node channel is closed to the south. The placer puts
       part of the node loop below the lower row, and a 250 um connection from the channel runs 1.3 mm
       round the row's east end on Metal5 (flow-08: 438 fF on ``node_high[3]``, setup -3.114 ns).
     - high
     - The second lower node macro sits at the east edge of the core, so the channel opens to the south
       between the two lower macros. The estimation stages use layer RC fitted to the chip's own
       extraction, which puts Metal5 at 0.19 fF/um against the platform's 0.086.
     - Setup at the slow corner and the electrical check in the sign-off run (flow-09, signoff-03).
   * - W1
     - The code is computed from the replica's count as if the replica matched the data lines, while the
       window is timed with the lines derated by 5%. Under the same 5% a fast replica raises the count by
       5% (33 to about 35 at the slow corner) and lengthens the chosen line by 0.137, 0.133 and 0.132 ns at
       the slow, typical and fast corners. The 0.098 ns that the plan leaves at the slow corner becomes
       -0.039 ns of setup slack, and a slow replica takes the same from hold. In flow-10 the replica lies
       400 to 1,400 um from the raster pads.
     - high
     - The replica is placed in the strip among the columns and built from the same cells, and the
       budget carries the mismatch between replica and line as an item of its own. The window is timed at
       the codes of counts 5% either side of the layout's count, or at a smaller mismatch with a written
       reason. At 5% the slow corner needs about 0.04 ns more gain and stays a listed miss until it has it.
     - A new ``check-raster-window`` case at the codes of counts 5% above and below the tap check's count
       at each corner; ``raster-budget`` on the first routed layout of the plan.
   * - W2
     - The budget charges the select tree only a leaf's derate and skew (0.020, 0.013 and 0.009 ns each
       side). The root and a leaf put two ``sg13g2_buf_8`` stages into the select path of every column,
       the forwarded clock's included, 0.477, 0.319 and 0.219 ns at the slow, typical and fast corners. The
       timer gives the shared path no credit, so each check loses 5% of both sides, 0.048, 0.032 and
       0.022 ns. The root wires of 520 um (valid and data 0 to 4) and 440 um (data 10 to 15) against
       40 um for the clock's leaf add about 0.011 ns between bits. Each side loses about 0.054, 0.038 and
       0.027 ns, which at the slow corner is 0.034 ns more than budgeted.
     - medium
     - The select tree replaces the last levels of the ``out_clk`` tree instead of hanging below them, so
       that the selects' latency does not grow over today's. The three root wires are matched, and the
       budget takes the derate of the built path.
     - ``raster-budget`` on the first routed layout of the plan, with the select tree as stages of its
       own; raster port timing at the slow and fast corners in the sign-off run.
   * - W3
     - Seven ``sg13g2_buf_1`` behind one ``sg13g2_mux4_1`` and one ``sg13g2_mux2_1`` give uneven steps
       however the taps are shared out. With a mux4 over 0 to 3 buffers and a mux2 over 4 more, the kit's
       Liberty gives a mean step of 0.112, 0.069 and 0.046 ns at the slow, typical and fast corners (the
       plan takes 0.125, 0.089 and 0.063 ns), and a coarse step is 5.4, 5.5 and 5.6 fine steps, not 4.9,
       4.5 and 4.4. The step from fine tap 3 to 4 is 0.050 ns and the others 0.105 to 0.140 ns. The
       formula counts a coarse step as 4.69 fine steps and gives no fine tap above 5, so its code falls
       short of its position by up to 0.166 ns at the slow corner (0.120 ns with a mux2 over 0 or 1 buffer
       and a mux4 over 0, 2, 4 or 6), where the budget allows 0.088 ns for rounding and ratio. The slow
       corner keeps 0.020 ns (0.066 ns).
     - medium
     - Every fine tap gets its own mux input and every node the same load (two mux4 and a mux2). The ratio
       constant is set from the Liberty steps at that load (about 87 in place of 75), the fine tap may
       reach 7, and the budget takes the built steps.
     - A new ``check-raster-window`` case that times every fine tap at each corner's coarse tap against
       the formula's position; ``raster-budget`` on the first routed layout of the plan.
   * - W4
     - One constant B cannot put the code on the balance at three corners, because the slope is fixed at
       35/256. It was taken from today's balance (0.275 taps per half-period count), while
       ``raster_data[6]``, which stands for the columns, balances at 3.59, 6.03 and 9.20 taps, 0.267 taps
       per count. With the plan's counts of 33, 51 and 75 the corners need B of 236, 241 and 270, and the
       best single B leaves 17/256 of a coarse step, 0.040, 0.017 and 0.017 ns, on top of the half fine step
       of rounding. The floors of the three counts alone can leave half a count, 0.042 ns at the slow corner.
     - medium
     - Slope and B are both fitted to the first routed layout, and the residual at each corner is an item
       of the budget.
     - A new ``check-taps`` case that compares each corner's code with the balance from ``raster-budget``
       and fails beyond the budgeted residual.
   * - W5
     - The window check times the calibrated code and the codes one fine step either side, but a count one
       lower can take the code across a coarse tap. A code of coarse 4, fine 0 (p from 1,024 to 1,051)
       becomes coarse 3, fine 4 at count c - 1, 0.14 to 0.19 ns shorter at the slow corner with the fine
       lines of W3. No code lies one fine step below coarse 4, fine 0, and coarse 3, fine 7 is 0.174 ns
       longer, so the hold side of drift is never timed at such a code.
     - medium
     - The check times the codes that the formula gives for counts c - 1 and c + 1 instead of codes one
       fine step apart.
     - ``check-raster-window`` at the codes of counts c - 1, c and c + 1 at each corner.
   * - W6
     - Over a full period the replica's edge leaves ``replica_launch`` at a rising edge and is sampled at
       the next, the edge at which the one-cycle launch pulse ends. The first sample register then holds
       by the launch register's clock to output and one delay cell, 0.40 ns at the fast corner after hold
       uncertainty, less the skew between the two registers. The cut from ``replica_launch`` to
       ``replica_sample``, which the plan keeps, removes that hold check too, and its reason covers only
       setup.
     - low
     - The cut becomes setup only, so that the hold of the replica samples is timed.
     - Hold at the fast corner in the sign-off run, on ``replica_launch`` to ``replica_sample``.
   * - W7
     - The plan adds about 5,150 um² of columns and replica to a layout whose routed utilization already
       misses the specification's 52% (54.30% on flow-10). ``check-floorplan-final`` then reads 54.42%,
       and closing that listed miss needs about 98,500 um² less cell area in place of 93,300 um².
     - low
     - None within the output path that closes the miss, and the listed miss carries the new figure. About
       1,760 um² can be taken back from coarse taps 12 to 15 (68 delay cells and 17 mux4), which no
       corner's code reaches, since the columns balance at 3.6 to 9.2 taps.
     - ``check-floorplan-final`` (utilization, a listed miss).
   * - E1
     - The RTL patch alone leaves the frozen constraints, which hold only ``tap_active[3:0]`` at the old
       half-period taps. Every fine tap is then timed at once (0 to 0.725 ns more line at the slow
       corner), so setup fails by about 0.4 ns, and the replica cut stays setup and hold (row W6).
     - high
     - The ECO carries its constraints as a patch (``eco/fine_stage_constraints.patch``). They read S and
       B from the tie cells, hold all seven code registers at S c - B, and cut the replica setup only.
     - Sign-off ``sdc``, ``exceptions`` and ``slack`` on the ECO configuration; ``check-taps`` and
       ``check-raster-window`` on the ECO database.
   * - E2
     - Two of the samples' falling-edge leaves also clock ``rise_hold[16]`` (``falling_leaf_1_5``) and
       ``rise_hold[0]`` (``falling_leaf_1_8``). Removing every leaf that clocked a sample unclocks them.
     - medium
     - Only leaves left without sinks are removed, by the dead-logic sweep of the patch stage.
     - Sign-off ``clocks`` and ``equiv`` on the ECO database; ``test=reset_output`` at gate level.
   * - E3
     - Each ``fine_tap_active`` bit drives 17 select pins and ``report_tap``, a fanout of 18 against 8
       and about 410 fF against the flop's 0.30 pF if the register sits beside ``tap_active``.
     - medium
     - The repairs of the route stage run on the patched nets alone and buffer the select nets, as
       release 1.1 did for ``tap_active``. The new registers are placed among the cells that they drive.
     - Sign-off ``electrical`` on the ECO configuration.
   * - E4
     - The row above the half registers has no free 28.3 um at the same offset in any data column, and
       nine columns have no such gap within their 80 um. The first row that fits every column centred on
       its pad is five rows up, so fine-01's balance does not stand for this arrangement.
     - medium
     - Each fine line takes the lowest row, up to six above the half registers, with room within 30 um
       of its pad's centre. The balance is taken from the ECO's own extraction.
     - The ECO patch stage's placement; ``raster-budget`` on the ECO database.
   * - E5
     - ``swapMaster`` from ``sg13g2_tiehi`` to ``sg13g2_tielo`` fails (ODB-0046), because the pins are
       named ``L_HI`` and ``L_LO`` and lie at different heights.
     - low
     - The fitted values go into the patch, and the ECO is made again from release 1.1's database. Only
       the tie cells whose bit changed differ, and every other cell keeps its place.
     - ``frozen`` placement of the refitted ECO against the first ECO database; LVS and ``equiv``.
   * - E6
     - The budget nets the drift of one count against the 5% mismatch of row W1, while the two are
       independent and add: 2.45 counts (0.180 ns) at the slow corner, not 1.45. Timed at whole counts
       (26 to 32 at count 29) the slow corner is left with -0.022 ns.
     - medium
     - The budget carries both items in full. The slow corner needs about 0.05 ns more gain and stays a
       listed miss until it has it.
     - ``check-raster-window`` at the codes of counts from 5% below less one to 5% above plus one.
   * - E7
     - A coarse step is 5.8 to 5.9 fine steps at the line's load (buffers 2, 4 and 6 drive one
       ``sg13g2_buf_1`` each), not 5.5, and fine tap 5 is the ceiling, so a code falls short of its
       position by up to 0.084, 0.057 and 0.040 ns at the three corners against half a fine step.
     - medium
     - The ratio constant follows the built line's steps, six fine steps to a coarse step at every corner
       of the first ECO database (eco2), so it is 96, and the budget carries the worst code error.
     - ``check-raster-window`` at every fine tap of each corner's coarse tap (row W3).
   * - E8
     - The interface specification still gives p = 35c - B with ratio 75, and the frozen bench expects
       the half-period count (38), which the full-period replica does not give.
     - medium
     - Delay calibration in the interface specification follows the patch, and the bench patch
       (``eco/fine_stage_bench.patch``) carries the model, bench and cases.
     - ``signoff run`` ``--only design,bench`` on the ECO configuration; ``test=output_path``.
   * - E9
     - With S = 31 and B = -117 the position runs from 117 to 3,062 over counts 0 to 95, so the clamps at
       p < 0 and p >= 4,096 are never reached.
     - low
     - A bench run with other tie values reaches both clamps.
     - Coverage and mutants on the patched RTL.
   * - V1
     - The placement stage's tie fanout repair gives every load of a tie cell a tie of its own, named
       after the load, and deletes the original. The calibration's slope and offset ties would lose their
       names, and the constraints, which read S and B from them, would stop at the next stage.
     - high
     - The floorplan stage keeps the 22 calibration ties and their nets from every repair and fails
       unless it finds all 22.
     - The clock tree stage, which loads the constraints after placement; ``check-taps``.
   * - V2
     - The replica, its sample registers and the launch register were placed but not fixed before global
       placement, which then moves them freely (193 instances), so the replica would not lie among the
       columns as row W1 requires.
     - high
     - They are fixed in their rows in the strip above the columns.
     - The placed database (replica row at level 9 of the strip); ``raster-budget`` and ``check-taps``.
   * - V3
     - The line is built from a shorter cell than the replica, whose ``sg13g2_dlygate4sd3_1`` tracks it by
       a ratio that changes from corner to corner (``sg13g2_dlygate4sd1_1``: 0.383, 0.378 and 0.366 of
       the replica cell at the line's load). The 5% item of row W1 covers cells of one kind and not how
       two kinds track.
     - medium
     - The fit of S and B to the three corners carries the tracking of the two kinds, and the tap check
       bounds what is left at each corner. The built line is of ``sg13g2_buf_1`` (flow-25), which the
       replica cell tracks at 5.3, 5.0 and 4.9 times; a replica of buffers would need about 370 cells and
       sample registers.
     - ``check-taps`` (residual 0.020 ns) and ``check-raster-window`` at the three corners: residuals
       +0.0022, -0.0022 and -0.0003 ns on flow-25 with S = 96 and B = -163.
   * - V4
     - With the plan's cell delays (0.22, 0.15 and 0.10 ns) the three corners' balance positions do not
       lie on one line: the best S and B leave 0.28 of a coarse step, 0.062 ns at the slow corner, above
       the tap check's 0.020 ns. With Liberty delays at the line's load the residual is 0.018 ns.
     - medium
     - S and B are fitted to the routed layout, and the budget carries the residual that it gives. On
       flow-24 the short cells left 0.004 ns and on flow-25 the buffers 0.0022 ns.
     - ``check-taps`` and ``scripts/fit_calibration.py`` on the routed layout.
   * - V5
     - Spare cells reported apart from the utilization figure would hide them from the listed
       utilization miss.
     - medium
     - The utilization figure includes the spares, and their area is given beside it.
     - ``check-floorplan-final``.
   * - V6
     - A data column of short cells has 910.8 um² of cells against 578.8 um² in release 1.2, so the
       columns add about 5,625 um², not 4,600, about 0.44 points of utilization.
     - low
     - The utilization item carries the built figure: 54.1% with the buffer line and the spares, 53.9%
       without the spares (flow-25).
     - ``check-floorplan-final``, a listed miss.
   * - V7
     - The short cell's mean delay at the line's load is 0.235 ns at the slow corner and the balance line
       2.425 ns, so 5% is 0.113 ns, a count 0.078 ns and rounding 0.071 ns, which with the 0.020 ns residual
       leave about 0.018 ns of the 0.30 ns side rather than 0.035 ns.
     - low
     - The budget is taken from the built steps (chip specification, Output path). On flow-24 the side was
       0.207 ns, not 0.30, since the short cell's slower fall spread each bit's edges, and the line became
       buffers; on flow-25 the side is 0.263 ns and the slow corner's worst case keeps +0.007 ns.
     - ``raster-budget``, ``make raster-codes`` and ``check-raster-window`` on the routed layout.
   * - V8
     - The test-mode mux and the tap selects stay free to be resized, and no check compares the columns,
       whose equality the budget assumes.
     - low
     - The column check compares the cell masters and relative placement of all 17 data columns in the
       routed database and fails on any difference.
     - ``check-raster-window``, which runs the column comparison first.
   * - W8
     - Four sample registers (16.8 um each) beside every four abutted replica cells (15.36 um) fall 0.36 um
       a tap behind, up to 56 um at tap 239. The tap's load grows along the line, the slow corner's cell
       delay from 0.2245 to 0.278 ns, and the three corners' counts leave the balances' line: the best fit
       to flow-29's placed counts left 0.041 ns at the slow and typical corners.
     - medium
     - From the first sampled tap on, the replica's cells stand 4.32 um apart, a quarter of the sample
       registers' 17.28 um pitch, so each group of four taps has its four registers beside it and every
       sampled tap carries the same load.
     - ``check-taps`` on the routed layout: flow-30's counts 86, 134 and 203 fit the balances to within
       0.0158 ns with S = 35 and B = -37; ``raster-budget`` and ``check-raster-window``.
   * - W9
     - The plan's counts (82, 133 and 205) are 20 ns over the cell's rising delay at 7 fF on every cell.
       The first 64 cells are lighter, so the counts are higher, B turns positive and 5% of the count
       takes 0.129 to 0.135 ns at the slow corner instead of 0.110. The constraints timed codes that the
       layout's ties would not pick.
     - medium
     - S, B and the constraints' counts are refitted together on the routed layout, and the budget table
       of the chip specification's Output path is taken from it.
     - ``check-taps``, which fails where the constraints' count differs from the layout's, and
       ``raster-budget`` (flow-30).
   * - W10
     - The setup false path to ``replica_sample*`` also took ``replica_sampled``, the count's load enable,
       whose one-cycle path from ``replica_launch`` is real.
     - low
     - Both modes' constraints list the sample registers without ``replica_sampled``.
     - ``signoff`` slack and exceptions checks, which time the path.
   * - W11
     - The count is a priority over 176 samples, a chain of about 177 gates (+5.20 ns at the slow corner
       on flow-29's tree), and at the fast corner a cell (0.09 to 0.11 ns) is near the skew between
       sample registers, so a bubble can read one count low.
     - low
     - The first sampled tap still low gives the count, so a late high beyond the edge changes nothing and
       a low below it costs only the bubble's depth, which the one count of drift covers. The chain's
       setup is timed.
     - ``signoff`` slack on the routed layout. No bench case has a bubble, since the stand-in cells
       cannot make one; listed.
   * - W12
     - The position was 17 bits with its sign, so S c - B of 65,536 or more read as negative and gave code
       0/0 instead of 31/1 (S of 239 or more with B near -8,192).
     - low
     - The position is 18 bits with its sign, which holds 255 x 240 + 8,192 = 69,392.
     - Not covered by a run: the bench runs the release's S and B, whose positions end at 8,437 (listed).
   * - W13
     - The documents still described release 2.0's replica, the count of 0 to 95 in ``DELAY_CTRL[22:16]``
       and S = 96, B = -134, and said nothing of the count before the first measurement or of the sample
       registers in scan capture.
     - low
     - The interface specification's Delay calibration, the chip specification's Output path and the
       integration notes describe the new replica, count and fields.
     - ``test=output_path`` and ``test=reset_output``, which read ``DELAY_CTRL``.
   * - W14
     - The first RTL alone fails the bench, whose stand-in delayed only the longer cell, so every count read
       240, and the tap check, which looked for 96 sample registers.
     - low
     - The bench's stand-in for ``sg13g2_dlygate4sd1_1``, its 8-bit count and the checks for taps 64 to
       239 land with the RTL.
     - bench-10 (bench 18 of 18) and ``check-taps`` on flow-30.
   * - G1
     - Entering test mode with ``rst_n`` high pulsed the output domain's power-on reset low on the routed
       netlist. Synthesis made each reset synchronizer's bypass (``test_mode ? rst_n_async : stage2``) of
       an or-and-invert gate whose inputs take ``test_mode`` and a nand gate of ``test_mode`` and
       ``rst_n``. Where ``test_mode`` reached the or-and-invert gate ahead of the nand gate, its output
       fell until the nand gate followed, a static hazard on the reset. The scan-enable and test-mode
       trees of release 2.0 gave the two inputs of ``out_por_n``'s gate different branches, and the
       closing test-mode frame of ``test=spi`` sent no record from any start (flow-26).
     - medium
     - Each synchronizer's bypass is a kit ``sg13g2_mux2_1``, whose inner node can be pulled up only
       through a low data input, so with both data inputs high its output holds while ``test_mode``
       changes. The other ``test_mode`` terms ahead of the synchronizers (``rst_n`` and a domain reset
       request) keep one input at its controlling value while only ``test_mode`` changes.
     - ``test=spi`` on the routed netlist in ``check-gatesim``; with the nand gate's input moved to the
       or-and-invert gate's branch in flow-26's netlist, the run passed (flow-27); release 2.0's routed
       netlist passes it from every start (flow-28).
