flow-40: release 3.1 rebuilt, and the TopMetal2 rule TM2.bR on its ring
=========================================================================

flow-40 is ``make gds THREADS=8`` on a checkout of commit f4b980d, whose flow inputs are release 3.1's
(772cf39), in an empty build folder on a new machine of the same kind (15 cores, 47 GB), with the
machine's HOME. It ran beside flow-41, each on 8 threads, from 06:45 to 07:27.

================ ======= ==========================================================================
Stage            Time    Result
================ ======= ==========================================================================
synth            27 s    27,322 cells by the flow's count, as in flow-39
place            166 s   placed cell area 630,537 um2, 31,098 cells
cts              69 s
grt              771 s   3,451,658 um of wire, flow-39's figure
route            532 s
eco              588 s
skew_eco         263 s
final            36 s    setup +0.143 ns, hold +0.081 ns on the flow's extraction, flow-39's figures
stream, fill     63 s    GDS with seal ring and fill
================ ======= ==========================================================================

The stages gave flow-39's figures at every stage that reports one, so release 3.1 rebuilds from its
commit on this machine.

TM2.bR on the ring
------------------

The core ring's VDD and VSS rails are 10 um wide. On TopMetal2 they form the south and north sides,
where they ran 4.0 um apart: VDD from y = 342.44 to 352.44 um and VSS from 356.44 to 366.44 um on the
south side, and VSS from 1,924.24 to 1,934.24 um and VDD from 1,938.24 to 1,948.24 um on the north
side (the north VSS rail starts at x = 760.58 um, east of the sensor's cut-out). The kit's recommended
rule TM2.bR asks 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50.0 um (the
kit's rule table, TopMetal2). The sign-off command's DRC passed this GDS (signoff-16, signoff-17).

``check-topmetal2`` (commit 92d7f26) on flow-40's GDS, in 61 s::

    check-topmetal2: .../6_final.gds, top wre_chip, rules TM2.a, TM2.b, TM2.bR (recommended rules on), and TM2.bR by its statement
      TM2.bR (statement): 2 marker(s)
        at (1680.48, 354.44), 2654.80 x 4.00 um
        at (1882.73, 1936.24), 2250.30 x 4.00 um
    check-topmetal2: FAIL, 2 marker(s)

Each marker is the 4 um gap over the whole run of one side. The kit's deck itself gives no TM2.bR
marker on this GDS, in its default deep mode (61 s) or in flat mode (commit 49fdbb8, 440 s): its rule
is a separation check between the layer and its parts wider than 5 um, which passes two wide lines that
face each other. Two 10 um lines 300 um long and 4 um apart give no marker from the deck and one from
the statement's run; a 10 um line beside a 3 um line gives one from each; two 3 um lines 3 um apart,
and a 10 um line with a 3 um line 4 um off over 40 um, give none from either.

``check-topmetal2-grid`` on flow-40's pdn database finds the same two markers in 8 s, so the placed
database in CI shows the ring as the GDS does.
