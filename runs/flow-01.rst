flow-01: first synthesis of the full RTL
=========================================

``make synth`` on the first complete RTL reported 39,498 cells but only 2,666 flip-flops, against about
5,400 registers counted in a trial synthesis of the same RTL. The Yosys log showed the cause::

    mapped 2666 $_DFF_PN0_ cells to \sg13g2_dfrbpq_1 cells.
    unmapped dff/dlatch cell: $_DFFE_PP_
    unmapped dff/dlatch cell: $_DFF_PP0_

Registers with an enable, without a reset or on the falling edge had been left as generic cells, and the
netlist was written anyway. The synthesis script now maps every register type and ends with
``check -assert -mapped``, so a netlist with a generic cell stops the stage. The next synthesis gave
25,906 cells with 6,025 flip-flops (flow-04).

============================== ========== ==========
Figure                         flow-01    flow-04
============================== ========== ==========
cells, all                     39,498     25,906
flip-flops                     2,666      6,025
cells without buffers and ties 32,516     23,983
============================== ========== ==========
