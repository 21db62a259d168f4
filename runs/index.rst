Runs
====

Every run that decided something has a record in this folder. Figures are at the slow corner
(1.08 V, 125 C) with 5% derate and the specification's uncertainty; placement runs use ideal clocks and
placement parasitics. Flow runs used 4 threads.

============ ================== ================== ========= ======== ====== ======== ===== ==============
Run          Stage reached      Change             WNS (ns)  TNS (ns) Hold   Overflow DRC   Cell area um2
============ ================== ================== ========= ======== ====== ======== ===== ==============
flow-01      synthesis          first real RTL     n/a       n/a      n/a    n/a      n/a   432,972 (wrong)
flow-02      placement          flops mapped       -0.332    n/a      n/a    2        n/a   n/a
flow-03      placement          routability off    -0.046    n/a      n/a    1        n/a   n/a
flow-04      placement          CI configuration   -0.081    -84.2    n/a    1        n/a   509,855
flow-05      placement          clean-clone CI     -0.106    n/a      n/a    n/a      n/a   509,721
bench-01     RTL bench          first integration  n/a       n/a      n/a    n/a      n/a   n/a
bench-02     RTL bench          pad input register n/a       n/a      n/a    n/a      n/a   n/a
mutants-01   mutant check       first run          n/a       n/a      n/a    n/a      n/a   n/a
mutants-02   mutant check       bench SPI driver   n/a       n/a      n/a    n/a      n/a   n/a
mutants-03   mutant check       new bench cases    n/a       n/a      n/a    n/a      n/a   n/a
============ ================== ================== ========= ======== ====== ======== ===== ==============

WNS is that of ``core_clk``. flow-05 is the flow step of ``.ci/run`` on a fresh clone of commit
d844023 (12 min 45 s for the whole CI); it differs from flow-04 by the SDC's rounded uncertainty and the
analog pad derate. Hold, DRC and the fast corner come with the clock tree and routing.

.. toctree::

   flow-01
   flow-04
   bench-01
   mutants
