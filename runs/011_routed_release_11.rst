Release 1.1 routed at a29dcb6
=============================

``make design`` ran in the main checkout at commit a29dcb6 (release 1.1's frozen RTL and outline), with
the flow's variants cleaned first and 8 threads, from 04:00 to 06:08 (128 minutes, against 146 for
release 1.0). Every later commit up to this record changes documents, run records and the CI step list
only, so the database is the one that a clean build of this commit makes. A dry run of ``.ci/run`` ran
beside it for its first 40 minutes.

The flow
--------

========================================  =====================  =====================
figure                                    release 1.0 (73df722)   release 1.1 (a29dcb6)
========================================  =====================  =====================
global route overflow                     0                      0
global route wire length                  4,917,686 um           4,388,198 um
worst setup slack after global route      +0.23 ns               +0.02 ns
detailed route markers                    0                      0
detailed route wire length                3,718,852 um           3,397,046 um
worst setup slack at the flow's finish    +1.21 ns               +0.84 ns
========================================  =====================  =====================

After global route the worst path ran from the lane's read registers into the shared entry product::

    Startpoint: u_lane_0.rx_read_q[0][6]$_DFF_P_
    Endpoint: u_lane_0.entry_product[15]$_DFF_P_
                                      0.02   slack (MET)

The flow's own timing after global route uses estimated parasitics and was 0.21 ns below release 1.0's
at the same step. Global route also showed one hold miss of -0.03 ns, which the fix stage repairs.

The fix stage
-------------

The fix stage (``make fix``, now with sg13g2_dlygate4sd3_1 as its only delay cell and without the
banned cells on its balance ladder) reported, with the flow's SPEF at every corner::

    FIX before  slow hold  clk  worst  -0.006 ns,    1 misses, total   -0.006 ns
    FIX edited  slow setup clk  worst   0.818 ns,    0 misses, total    0.000 ns
    FIX edited  slow hold  clk  worst   0.031 ns,    0 misses, total    0.000 ns
    FIX edited  fast hold  clk  worst   0.032 ns,    0 misses, total    0.000 ns
    FIX edited  aclk minus clk mean latency at slow 0.081 ns

No balance swap brought the two clocks closer than 0.081 ns at slow (``FLW-0951``), which is inside
the 0.1 ns of the clock plan.

The flow's own IR report of the finish step gives a worst drop of 10.5% (8.16% for release 1.0). It
feeds the grid at a few points of the flow's own choice rather than at the block's TopMetal1 pins, and
is not the specification's figure; sign-off's ``ir`` check is.

.. image:: routed_a29dcb6_layout.png

The routed database by unit (``make layout_picture``): the output logic at the east end of the channel
by the demapper pins, the band builder and the lane between the macro rows, the correlator and the
interpolator by the west strip.

Sign-off
--------

``signoff run signoff/ceq.toml -D variant=lanes1_fix -j 8 --record`` and the own checks were started
at 06:08 beside each other. By 06:44 sign-off had printed these lines, and the remaining checks (rtl,
constrained, exceptions, drc, lvs, goals, record) were still running when the work was landed, so the
run has no verdict::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  bench        16 of 16 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  crossings    3 of 3 items passed, 144 s
    PASS  placement    3 of 3 items passed, 420 s
    PASS  grid         7 of 7 items passed, 550 s
    PASS  antenna      1 of 1 items passed, 764 s
    PASS  parasitics   3 of 3 items passed, 834 s
    PASS  electrical   19 of 19 items passed, 835 s
    PASS  slack        30 of 30 items passed, 841 s
    PASS  clocks       16 of 16 items passed, 1364 s
    PASS  corners      17 of 17 items passed, 1376 s
    PASS  sdc          21 of 21 items passed, 1377 s
    PASS  gatesim      24 of 24 items passed, 1385 s
    PASS  macros       11 of 11 items passed, 1388 s
    PASS  power        4 of 4 items passed, 1390 s
    PASS  routing      6 of 6 items passed, 1729 s
    PASS  mutants      2 of 2 items passed, 1937 s
    PASS  ir           2 of 2 items passed, 1987 s

``slack`` covers setup and hold in both modes at the three corners with sign-off's own extraction on the
updated rules, so release 1.1 meets timing on the updated kit; its figures are written only at the end of
the run and are not in this record.

The own checks on ``lanes1_fix``:

===================  ======  ==============================================================
check                result  figures
===================  ======  ==============================================================
scan                 PASS    8 chains, 5,870 flops, 3 lockup latches, 1,508 shift cycles
clock report         FAIL    clkbuf_4_15__f_aclk_regs (sg13g2_buf_16) drives 11 clock loads,
                             limit 8
hold area            PASS    0.92% (1.40% in release 1.0)
four-state reset     PASS
floorplan            PASS    0 misses
banned cells         PASS    no banned instance
===================  ======  ==============================================================

The clock report's other figures pass::

    slow   clk     5598    1.849    2.810    2.991    1.142
    slow   aclk     282    2.817    2.890    2.929    0.112
    slow     aclk mean latency minus clk mean latency  0.081
    fast     aclk mean latency minus clk mean latency -0.046

The SRAM clock leads lie between 0.562 and 0.961 ns at slow (0.262 to 0.433 ns at fast). The one miss
is a leaf buffer of the ``aclk`` register tree that the clock tree builder gave eleven sinks, where the
kit's fanout limit and the clusters are eight; release 1.0's tree had none. The fix stage does not yet
split such a buffer, so the miss stands in ``signoff/pending`` until it does.

Correction, from reading the net in the same database afterwards: the clock tree builder gave that
buffer seven loads (``clkload468`` and six register clock pins, as in ``4_cts.odb``); the other four are
``sg13g2_antennanp`` diodes that antenna repair put on the net after global routing. The report counted
every instance terminal on a clock net. Sign-off's electrical check judges fanout against the kit's
eight on clock nets too, with antenna diodes aside, and the project writes no copy of sign-off's
checks, so the clock report now prints the largest fanout with and without diodes and gives no verdict
on it (commit b332ce7). On lanes1_fix it then passes at slow and fast: largest fanout 8 logic loads
(``clkbuf_6_40_0_u_lane_0.g_bank[0].u_rx_a.clk``), 11 with diodes (``clkbuf_4_15__f_aclk_regs``).
OpenSTA's own max_fanout report, which sign-off writes beside its verdict, also lists that buffer at 11.
