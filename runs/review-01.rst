review-01: figures for the review of the planned output path
=============================================================

The planned output path (chip specification, Output path) has no RTL or layout yet, so its
figures were checked with the kit's Liberty at the slow, typical and fast corners, one corner per
OpenROAD session, on small netlists of the planned cells, and against flow-10's placement and
window-01's budget. The results are rows W1 to W7 of the design review.

Each netlist node carried 2 fF of wire besides its pins. The coarse line was a chain of
``sg13g2_dlygate4sd3_1`` with one ``sg13g2_mux4_1`` data pin on every node, as in today's line. The
fine line was built both ways that seven ``sg13g2_buf_1``, one mux4 and one mux2 can give eight taps:
a mux4 over 0 to 3 buffers followed by a mux2 over 4 more (cut A), and a mux2 over 0 or 1 buffer
followed by a mux4 over 0, 2, 4 or 6 more (cut B). Every fine code was timed by case analysis on the
selects, as the mean of the rising and falling delay from the line's input. The select tree was a
``sg13g2_buf_8`` root with 1,000 um of wire (0.161 pF) and three ``sg13g2_buf_8`` leaves, each with
480 um of wire and six mux2 selects. The skew between leaves is an Elmore estimate with the layer RC of
the estimation stages.

=============================================== =============== =============== ===============
Figure (ns)                                     slow            typical         fast
=============================================== =============== =============== ===============
coarse step, a mux4 pin on each node            0.617           0.388           0.263
coarse step in flow-10 (window-01)              0.607           0.381           0.258
``sg13g2_buf_1`` step, a mux4 pin on each node  0.123           0.077           0.051
``sg13g2_buf_1`` step, bare chain               0.102           0.064           0.043
fine stage at code 0 (mux4 and mux2), cut A     0.507           0.334           0.226
fine taps 1 to 7 over code 0, cut A             0.781           0.483           0.320
mean fine step (both cuts)                      0.112           0.069           0.046
coarse step in fine steps                       5.44            5.52            5.64
smallest and largest step, cut A                0.050, 0.140    0.031, 0.086    0.026, 0.056
smallest and largest step, cut B                0.097, 0.132    0.064, 0.085    0.042, 0.057
code short of its position, cut A / cut B       0.166 / 0.120   0.108 / 0.080   0.074 / 0.057
code long of its position, cut A / cut B        0.066 / 0.043   0.038 / 0.023   0.020 / 0.014
select root and leaf, two ``sg13g2_buf_8``      0.477           0.319           0.219
=============================================== =============== =============== ===============

The code's error is the line delay of the formula's fine tap less the fraction of a coarse step that
its position asks for, over all 256 positions within a coarse step, with flow-10's coarse steps. A
replica launch and sample register pair (``sg13g2_sdfrbp_1``, one delay cell between them, ideal
clocks, 5% derate) holds by 0.449 ns at the fast corner, 0.40 ns after the 0.05 ns of hold
uncertainty. Root wires of 520 um and 40 um differ by about 0.011 ns.

In flow-10 the replica's cells lie at x 912 to 1,123 um and y 404 to 484 um of the core, the raster
pads' centres at x 1,111 to 2,471 um, and the lower output FIFO macros start at y 60.5 um. The cells
already in that strip take at most 1,629 um² of an 80 um window (below ``raster_data[9]``), so a
column of about 770 um² still fits. The utilization of W7 adds the plan's own 5,150 um² to flow-10's
2,205,411 um² over a core of 4,061,716 um² (views-01). The B values of W4 use the plan's counts (33, 51
and 75) and window-01's balance of ``raster_data[6]``.

Some parts of the plan were examined and no fault was found. A code changes only while every mux
input in the line is 0, and the kit's mux2 and mux4 are built from clocked inverters and transmission
gates that hold equal inputs, so a code change gives no glitch. The forwarded clock's selects are tied.
The select tree drives 6 selects a leaf and 3 leaves from the root, within the fanout of 8. The
positions stay between 3.6 and 9.2 coarse taps and the counts below 96. Scan outputs still enter after
the line, at the test-mode mux.

Not covered: nothing here was placed or routed. The 2 fF a node and the lumped root wire stand in for
the columns' wiring. The 5% between replica and line in W1 is the sign-off's derate, not a measured
mismatch. The forwarded clock's duty cycle was not judged, since the requirements give it no limit and
the window is timed from each edge.
