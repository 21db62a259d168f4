flow-14a: the two new single-pin misses of flow-13, judged after routing
=========================================================================

flow-14a is a test build from flow-13's placed database (``make final``, 8 threads, at low priority
beside signoff-05), with two changes to the flow that are kept on the branch ``flow14-candidate`` and
are not part of release 1.0:

- The falling-edge tree splits its registers into groups of eight by area, as the gated trees do,
  instead of eight at a time in order of x. In flow-13 one leaf ran along the replica line (219 fF,
  ``replica_sample[6]`` at 154.5 ps of clock slew at the typical corner, timing-06).
- The ECO stage's repair may not use ``sg13g2_buf_1``, which drove 83 fF to ``A_DIN[2]`` of the output
  FIFO's fourth word (0.696 ns at the slow corner, 0.595 ns allowed).

At the clock tree stage the changed leaf's largest clock-pin slew at the typical corner, on placement
parasitics, fell from 0.110 ns to 0.058 ns.

The sign-off command's ``slack``, ``clocks`` and ``electrical`` checks on flow-14a:

============================ ============================== ==============================================
Item                         flow-13 (timing-06)            flow-14a
============================ ============================== ==============================================
clock slew, typical          154.5 ps (1 pin)               met (the open-item row has nothing under it)
setup func slow              +0.061 ns                      met (flow's final report +0.073 ns)
raster window                slow -0.965, typical -0.454    slow -0.863, typical -0.396 ns
SRAM input slew, slow        1 pin, 0.696 ns                2 pins: ``A_DIN[0]`` of the upper node SRAM
                                                            of bank 0 at 0.981 ns, ``A_DIN[22]`` of the
                                                            output FIFO's third word at 0.642 ns
SRAM input slew, typical     met                            1 pin, the same ``A_DIN[0]`` at 0.529 ns
============================ ============================== ==============================================

The clock slew is fixed at its cause. The SRAM input slew is not: on flow-14a the worst pin hangs on
``wire15565``, an ``sg13g2_buf_4`` that drives 469 fF, and the second on ``place11329``, an
``sg13g2_buf_1`` from the placement stage that drives 75 fF::

    write_data[0]$_DFFE_PN0P_/Q                 25 fF   0.177   0.435    3.224
    place11173/X (sg13g2_buf_8)                 46 fF   0.059   0.199    3.423
    wire15565/X (sg13g2_buf_4)                 469 fF   0.734   0.475    3.898
    u_bank0_hi.u_macro/A_DIN[0]                         0.981   0.039    3.937

The ECO stage repairs electrical limits on its own extraction of the routed wires with a 15% slew
margin, yet these two nets reach the sign-off extraction 65% and 8% over the macro's limit, so either
the two extractions differ most on such nets or the nets changed after that repair (the ECO routes the
nets of changed cells again after it). Which of the two holds is not yet found. The next step is the
treatment that the SRAM outputs got (a buffer at each SRAM input whose driver lies more than 150 um
away, placed before global routing), and a check of electrical limits on the ECO's final wires.
