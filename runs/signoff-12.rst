signoff-12: the four tool rows tried again on release 2.0's layout
====================================================================

signoff-12 runs the sign-off command's four checks whose rows are open with a ``tool:`` reason, on
flow-27's build (byte for byte flow-28's, release 2.0), once more in signoff 1.6d, 4 threads::

    signoff run signoff/wre_chip.toml -D build=build/wre_chip -j 4 --only gatesim,power,ir,routing \
        --out build/signoff/retry12

Result, as in signoff-10, release-04, signoff-11 and release-05::

    OPEN  power        0 of 1 items passed, 181 s
    OPEN  ir           0 of 1 items passed, 181 s
    OPEN  routing      5 of 6 items passed, 550 s
    OPEN  gatesim      12 of 13 items passed, 2173 s
    SIGNOFF PARTIAL wre_chip (not signed off): 0 passed; open: gatesim, routing, power, ir

- ``gatesim``: the twelve runs on the synthesized netlist pass. The routed netlist's build stops where
  the command's flattened netlist turns the kit's two-way assignment in ``sg13g2_IOPadAnalog`` into a
  self-assignment (``flat.sv:53180``, ``wire x=x``), which Verilator refuses.
- ``power`` and ``ir``: the activity run builds the same flattened netlist and stops on the same line;
  the drop analysis waits for it.
- ``routing``: five of six items pass. ``top_layer`` counts the 41 signal ports, whose pins
  ``place_bondpad`` puts on each bond pad's TopMetal2, as nets above Metal5. No signal wire runs there.

The four rows stay in ``signoff/pending`` with their stand-ins: ``check-gatesim`` (96 of 96, flow-28),
``make power``, ``check-ir`` and the routing-layer item of ``check-floorplan-final``.
