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

``signoff run signoff/ceq.toml -D variant=lanes1_fix -j 8 --record`` and ``make own_checks`` were
started at 06:08 beside each other. Their results are not part of this record yet.
