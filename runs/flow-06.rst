flow-06: first clock trees and the raster output path
======================================================

The first runs past placement, on 8 threads, decided the structure of the raster output path and of
the clock tree stage. Each finding below came from a report of that run and changed the flow or the
RTL before the next one.

Delay line removed with the mapper's buffers
--------------------------------------------

The calibration script found the replica's edge at the last of its 64 sample registers at both
corners. The path report showed why::

    u_core.u_output_link.replica_launch$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
    place11874/X (sg13g2_buf_1)
    ...
    u_core.u_output_link.replica_sample[40]$_DFF_NN0_/D (sg13g2_dfrbpq_1)

The floorplan stage runs ``remove_buffers`` on the synthesized netlist, and ``sg13g2_dlygate4sd3_1`` is
a buffer by function, so all 319 delay cells had gone in every run since flow-01. A ``set_dont_touch``
through the timer found none of the cells (their names hold escaped brackets), so the floorplan now marks
them do-not-touch in the database and stops unless it counts 17 x 15 + 64 of them. The earlier raster
figures (flow-04, flow-05) were therefore taken without the delay line.

Raster window spread
--------------------

With the delay line back and propagated clocks, the window was swept over the taps at one corner at a
time (``scripts/raster_window.tcl`` in its first form). At the slow corner no tap met both edges::

    tap 2   setup -0.275 ns   hold -0.126 ns
    tap 3   setup -1.208 ns   hold +0.485 ns

The synthesized tap select gave each bit its own depth (four to six gates, plus the test-mode select on
bits 0 to 7 only), the forwarded clock passed one mux, and the pad driver was whatever gate ended the
tap select (an ``sg13g2_o21ai_1`` with a 1.7 ns edge into the pad). The RTL now builds the tap select
from two levels of ``sg13g2_mux4_1`` for every bit, passes the forwarded clock through the same two
levels at tap 0 and every raster pad through the same test-mode ``sg13g2_mux2_1``, and the placement
stage puts a ``sg13g2_buf_8`` in the core row below each raster pad. After the clock tree the window at
the calibrated taps was:

======== ========== ============= ===========
Corner   Tap        Setup (ns)    Hold (ns)
======== ========== ============= ===========
slow     3          +0.273        -0.132
slow     4 (cal.)   -0.340        +0.418
fast     9          +0.393        +0.497
fast     10 (cal.)  +0.118        +0.749
fast     11         -0.150        +0.997
======== ========== ============= ===========

The fast corner is met at its calibrated tap. At the slow corner the window is 0.14 ns wide between
taps 3 and 4, against a tap step of 0.63 ns, so no whole tap can meet it. Most of the width goes to
the 5% derate on the 4.3 ns pad delays and to the pads' rise and fall difference. This stays an open
item (signoff/pending); a finer step at the slow corner needs a change of the delay line.

Clock tree
----------

- The tree builder stopped at the inverter that clocks the 81 falling-edge registers of the output
  link (``sg13g2_inv_1`` driving 81 sinks, 3.5 ns slew). A second ``clock_tree_synthesis`` call on
  that net failed in characterisation (CTS-0065), and ``-clk_nets`` with all roots dropped the trees
  below the clock gates (6 ns of ``core_clk`` skew). A generated clock on the inverter's output, for
  the stage only, gives it a tree of its own.
- The tree builder tried to buffer ``out_clk`` through the double-data-rate muxes into the delay line
  (ODB-0370 on a do-not-touch delay cell). The muxes' select arcs are cut while the tree is built.
- ``repair_timing`` stopped with an assertion in the required-time search (Signal 6) with a forwarded
  clock as data. The select arcs stay cut through repair, and the generated clock of the inverter is
  deleted before the constraints are read again.

After those fixes the clock tree stage closed ``core_clk`` with +0.536 ns of setup slack at placement
parasitics, both corners loaded.

Global route
------------

Global routing spent 100 extra iterations on one overflow: the Metal2 corridor of the sensor's
``result[10]`` pin lay on the border of two 7.2 um routing cells, the pin was assigned to the cell
beside its corridor and the router needed a Metal3 step inside the keep-out, where no capacity is left.
The floorplan now moves the sensor east by whole sites until every south pin lies at least 0.96 um
inside a routing cell. The next global route had no overflow, and antenna repair went from 158 to 0
violations in three rounds once the matched raster nets were released for diodes.

The same run showed the tap select nets unbuffered (8.2 ns slew on 68 mux selects) and the
``test_mode`` pad overloaded, because ``repair_design`` does not buffer nets held constant by case
analysis. They are now released around each electrical repair.
