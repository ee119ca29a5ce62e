Release run from a clean checkout of 70bf2ff (release 1.1)
===========================================================

A fresh clone of commit 70bf2ff, with ``build/`` linked to an empty folder, ran ``make signoff`` at 8
threads from 11:22 on 2026-12-22. This is release 1.1 (tag ``v1.1``). Commits after 70bf2ff change only
run records, ``runs/signoff.csv``, the README and the layout picture, none of which the build reads.

make signoff
------------

``make design`` (the flow to GDS on the updated kit and the scripted fix stage into ``lanes1_fix``) ran
from 11:22 to 12:18; sign-off (``signoff run --record``, ``-j 8``) and the own checks followed, and
``make signoff`` ended with exit status 0 at 12:44. Sign-off's lines are in
``runs/release_70bf2ff_block_signoff.txt``::

    SIGNOFF PASS ceq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in the clone because the locked limits are compared only where the lock
folder stands beside the checkout; in the working checkout, whose committed files are those of
70bf2ff, ``signoff run signoff/ceq.toml --only lock`` passed 3 of 3 items. The run wrote 16 figures of
``ceq`` to ``runs/signoff.csv``, which is committed with this record.

Own checks in the same ``make signoff``: scan PASS (8 chains, 5,870 flops, 3 lockup latches, 1,508
shift cycles, 0 mismatches); clock report PASS at slow and fast (SRAM leads 0.562 to 0.961 ns at slow,
``aclk`` mean latency 0.081 ns behind ``clk`` at slow and 0.046 ns ahead at fast, largest clock fanout
8 logic loads, 11 with antenna diodes); hold-buffer area PASS at 0.92%; four-state reset PASS;
floorplan check 0 misses; no banned instance (0 of each of the four cells).

make release and make views
---------------------------

``make release_block`` (``signoff run --release``, ``-j 8``) ran in the same build from 15:28 to 15:55
(``runs/release_70bf2ff_block_release.txt``)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make views`` was first started beside the release run and failed with ``VIEWS FAIL missing input:
SPEF folder``, since a sign-off run empties its output folder, from which the views copy the SPEF. Run
again after the release run, it built the views: the abstract (10.8 s), Liberty models at the three
corners (26.7 to 27.8 s each), the netlists, the pin order (285 signal pins), GDS, SDC of both modes
and SPEF, and ended with exit status 0 at 16:00.

Release 1.1 against release 1.0
-------------------------------

Release 1.0's figures come from a fresh clone of 73df722 (tag ``v1.0``): ``make design`` and then
``signoff run signoff/ceq.toml -D variant=lanes1_fix -j 6`` into a folder of its own, which ended in
``SIGNOFF PASS ceq: 29 passed`` at 16:36 with the same setup, hold, power and wire length as record 009.
Release 1.1's are those of the ``--release`` run above. The table was printed by
``scripts/compare_releases.py`` from the two runs' report.json and copied here unchanged::

    =============================  =================  =================  ======
    figure (sign-off)                    release 1.0        release 1.1  change
    =============================  =================  =================  ======
    logic cells at synthesis                  57,452             47,900  -16.6%
    registers                                  7,392              5,870  -20.6%
    die area (um2)                         7,627,137          7,317,366   -4.1%
    die width x height (um)        3088.76 x 2469.32  3023.48 x 2420.18      --
    placed cells                              79,369             66,642  -16.0%
    standard-cell area (um2)               1,205,946          1,002,289  -16.9%
    utilization (%)                             58.7               58.3  -0.343
    wire length (um)                       3,720,994          3,401,296   -8.6%
    vias                                     470,090            391,104  -16.8%
    power, workload, typical (mW)              37.12              35.09   -5.5%
      clock network (mW)                       17.09              15.37  -10.1%
      registers (mW)                           13.83              12.37  -10.5%
      logic (mW)                                5.08               5.40   +6.2%
      macros (mW)                               1.13               1.96  +73.9%
      leakage (mW)                             0.026              0.024   -9.7%
    workload energy (uJ)                        86.0               82.4   -4.2%
    static IR drop (%)                         0.043              0.060  +0.017
    clk mean arrival, slow (ns)                2.922              2.880  -0.042
    clk mean arrival, typ (ns)                 1.851              1.837  -0.014
    clk mean arrival, fast (ns)                1.254              1.260  +0.006
    aclk mean arrival, slow (ns)               3.023              2.964  -0.059
    aclk mean arrival, typ (ns)                1.874              1.841  -0.033
    aclk mean arrival, fast (ns)               1.232              1.213  -0.019
    setup, func, slow (ns)                    +1.355             +0.637  -0.717
    setup, func, typ (ns)                     +3.239             +2.475  -0.763
    setup, func, fast (ns)                    +4.013             +3.529  -0.484
    hold, func, slow (ns)                     +0.107             +0.057  -0.050
    hold, func, typ (ns)                      +0.074             +0.047  -0.027
    hold, func, fast (ns)                     +0.032             +0.020  -0.013
    setup, shift, slow (ns)                  +17.586            +17.388  -0.198
    setup, shift, typ (ns)                   +18.439            +18.373  -0.066
    setup, shift, fast (ns)                  +18.878            +18.905  +0.027
    hold, shift, slow (ns)                    +0.202             +0.163  -0.040
    hold, shift, typ (ns)                     +0.107             +0.081  -0.027
    hold, shift, fast (ns)                    +0.032             +0.020  -0.013
    frame cycles (workload)                   37,910             37,904   -0.0%
    line coverage (%)                           98.8               98.5   -0.3%
    branch coverage (%)                         97.1               96.8   -0.3%
    mutants killed (%)                          96.7               96.7   +0.0%
    =============================  =================  =================  ======

Release 1.0's block was built and signed off with the kit's Liberty and rules as they stood, release
1.1's with the updated kit (Metal1 to Metal5 capacitance +12%). Macro power rises because the lane's
receive and weight RAMs are read with the enables of the new two-cycle schedule. The clock network
takes 10% less power with 20.6% fewer registers.

Cells at synthesis by unit (``make unit_size``; release 1.0 from record 010, release 1.1 from this run's
netlist, which gives the same table as record 010). Area by unit was not tabulated for release 1.0; the
totals are 858,539 um2 and 705,969 um2 (-17.8%).

=================  ===========  ===========  ========  ==================
unit               release 1.0  release 1.1  change    1.1 area (um2)
=================  ===========  ===========  ========  ==================
lane                    22,089       20,013     -9.4%             295,791
band builder            20,748       15,886    -23.4%             218,895
header correlator        5,016        2,570    -48.8%              35,127
interpolator             3,732        3,593     -3.7%              45,922
register file            1,123        1,108     -1.3%              20,855
frame control            2,684        2,683      0.0%              52,915
output                   2,062        2,049     -0.6%              36,464
total                   57,454       47,902    -16.6%             705,969
=================  ===========  ===========  ========  ==================

Layout
------

``runs/release_70bf2ff_layout.png``, drawn by ``make layout_picture`` from this run's routed database,
cells coloured by unit.

What was not run
----------------

The kit's extra DRC rules were left out (``[decks] extra_rules = false``, as at a release of over
10,000 cells) and density was not checked. The ``rtl`` check rested 389 of 20,879 compare points on
20,000 random cycles rather than a proof. Three mutants survive (13, 92, 96), as listed in the
verification document. The IR drop is fed at the TopMetal1 block pins, not at the chip's bumps. The
aim of at most 43,000 cells is missed (47,902).
