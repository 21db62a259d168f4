flow-15: SRAM pin slew, clock pin slew and the ECO's antenna and repair buffers
===============================================================================

flow-15 is a series of test builds from flow-13's placed database (``make final``, 8 threads), each
judged by ``signoff run --only slack,clocks,electrical,antenna`` on its final database. It takes on the
two single-pin misses of flow-13 (an SRAM input slew at the slow corner and a clock pin slew at the typical
corner), which flow-14a had narrowed down but not fixed, and two misses that the first build brought out.

Changes
-------

flow-15a keeps flow-14a's falling-edge tree, whose registers are split into groups of eight by area, and
adds a buffer at SRAM inputs in the global route stage. In flow-14a the worst SRAM input,
``A_DIN[0]`` of the upper node SRAM of bank 0, hung on a net that a ``wire`` buffer from this stage's
repair drove to the macro and to another buffer 325 um away. The router took that net around the node
SRAMs, about 1,700 um in all, and the flow's own extraction read 412 fF on it::

    - net15564 ( wire15564 A ) ( u_core.u_node_memory.u_bank0_hi.u_macro A_DIN[0] ) ( wire15565 X )
      + ROUTED Metal2 ( 792480 1919820 ) ( * 1921500 )
      NEW Metal3 ( 792480 1919820 ) ( 1558560 * )
      NEW Metal5 ( 760320 1714440 ) ( 1198840 * )
      ...

The second pin hung on an ``sg13g2_buf_1`` from the placement stage, 713 um from the macro. The repairs
judge a net by its estimated wire, so neither was seen before routing. Each SRAM input on a net that reaches
more than 150 um from the pin now gets an ``sg13g2_buf_2`` beside the pin (531 inputs), and the short net
from that buffer to the pin is kept from later repairs.

flow-15a brought out two new misses:

- One net broke the antenna rule after the ECO's three diode rounds, at 220 against 200 on Metal2
  (``net14984``, the input of ``wire14984``). Its three diodes met the gate's Metal2 trunk only through a
  Metal3 jog, so the checker counted none of them. flow-15c adds a step after the diode rounds. Each gate
  still in violation goes to its next size, whose larger gate area lowers the ratio, and its nets are
  routed again (``wire14984`` from ``sg13g2_buf_2`` to ``sg13g2_buf_4``).
- Setup at the slow corner missed by 0.305 ns on ``A_DOUT[55]`` of the upper node SRAM of bank 1 into the
  update hazard. After routing the SRAM drove ``wire16237`` directly over 58 fF at +0.184 ns. The ECO's
  electrical repair, with its 20% capacitance margin, put an ``sg13g2_buf_1`` at the output (0.353 ns into
  56 fF), and the timing repair after it judged the new net by its estimate. flow-15c keeps
  ``sg13g2_buf_1`` out of the ECO's repair, which left -0.062 ns on ``read_word[60]``. In that path the
  buffer that the global route stage places at the SRAM output was gone: the setup repair of that stage had
  taken it out again. flow-15d keeps the net from each such buffer's driver (SRAM outputs and one-size
  gates) from later repairs.

Results
-------

``signoff run --only slack,clocks,electrical,antenna`` on each final database, and the flow's own final
report where named:

============================= ============= ================== ================== ==================
Item                          flow-13       flow-15a           flow-15c           flow-15d
============================= ============= ================== ================== ==================
SRAM input slew, slow         0.696 ns      met                met                met
                              (1 pin)
clock pin slew, typical       154.5 ps      met                met                met
                              (1 pin)
antennas after the ECO        0             1 net (220/200)    0 (passes)         0 (passes)
setup func slow, core_clk     +0.061        -0.305 (4 ends)    -0.062 (3 ends)    met
raster window slow / typical  -0.965/-0.454 -0.901/-0.415      -0.901/-0.415      -0.902/-0.416
hold, worst                   +0.027        +0.050             +0.050             +0.047
routed utilization            53.5%         n/a                n/a                53.7%
============================= ============= ================== ================== ==================

On flow-15d the slack check passes 34 of 36 items, and the two left are the raster window rows. The
electrical and clock checks fail only on their open-item rows, which then had nothing under them. Those
rows are removed.

The routed utilization of flow-15d (``make check-floorplan-final``) is 53.7% against the 52% that the
floorplan check allows. The 531 input buffers take 4,817 um2 of it (0.12 points), and the check stays
listed.

Not done
--------

flow-15 is a series of test builds and not a sign-off run. DRC, LVS and the own checks other than the
floorplan check have not been run on flow-15d. ``runs/signoff.csv`` was written from flow-15d by a
``--record`` run of every check but DRC and LVS, after ``make gds`` on the same build, so that the next
full run is compared with this layout. That run passed 21 checks, and the five open ones (gatesim,
routing, power, ir and slack) fail only on items of the open-item list (excerpt in
``runs/flow-15/record_checks.txt``, and the first judgement of flow-15d in
``runs/flow-15/flow15d_checks.txt``)::

    figures: cell_area_um2=6.9183e+05 wire_length_um=2.6102e+06 setup_slack_ns=-0.90231 hold_slack_ns=0.047377
    SIGNOFF PARTIAL wre_chip (not signed off): 21 passed; open: gatesim, routing, power, ir, slack;
    not applicable: lock, frozen, rebuilt, levels, faults, record; not run: drc, lvs

The ``tool:`` rows of gatesim, power, IR and routing were tried again on flow-13's build with signoff
1.6d and gave the same stops (the flattened analog pad, and the 41 ports on the bond pads). Every flow-15 build copied
flow-13's stages up to placement, and those stages' hashes are the same as a fresh run's. The global
route database of a fresh run at 74fab56 was identical to flow-15a's, byte for byte.

``runs/flow-15/layout.png`` is flow-15d's final layout, made from the final stage's picture by the
command of ``make layout-picture``; the README's picture stays that of release 1.0.

After flow-15d, the global route stage's two buffer procedures were given a shared pin centre and buffer
placement. The stage run again with that script from flow-15d's clock tree database wrote a global route
database identical to flow-15d's, byte for byte, so flow-15d stands for the committed flow.
