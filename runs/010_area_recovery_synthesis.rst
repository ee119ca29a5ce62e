Area recovery for release 1.1: synthesis and placement
======================================================

Release 1.0 has 57,454 standard cells at synthesis. These runs decided the synthesis mapping and the
outline of release 1.1, on the kit as updated (``build/kit``: the four banned cells don't-use, Metal1 to
Metal5 capacitance +12%). Timing below is OpenSTA on ``3_place.odb`` with the updated kit's slow
Liberty and layer RC, the ``func`` constraints with ``scan_en`` at 0, ideal clocks and placement
parasitics, in ns. Each run was made once at 4 or 8 threads.

Mapping trials on release 1.0's RTL
-----------------------------------

The flow's synthesis maps with ABC's area script (``strash; dch; map -B 0.9``, then buffering,
upsizing and downsizing). Three other mappings were taken through placement in release 1.0's outline,
from the same RTL:

==========================  =================  =================  =================  =================
figure                      area script        ABC ``&nf``        speed script       area, no sizing
==========================  =================  =================  =================  =================
cells at synthesis          57,480             48,866             62,543             57,458
area at synthesis (um2)     859,800            799,278            934,478            837,884
WNS at slow                 +1.003             +0.235             -0.034             +0.629
loop stage 12 (sum)         +2.838             +0.235             +0.299             +2.668
place run time (min)        28.0               21.6               30.2               26.5
==========================  =================  =================  =================  =================

Most of the cells that ``&nf`` saves are inverters and two-input gates, so its area is only 7% smaller,
and it leaves the loop's 41-bit sums of stage 12 as ripple carries 2.6 ns slower. The upsizing steps of
the area script cost 2.6% of the area and no cells. The speed script is both larger and slower.

Release 1.1's RTL
-----------------

The first synthesis of the new RTL (commit 38f93a4) was taken through placement with the area script
and with ``&nf``, each in the outline that ``make outline`` derived from its own netlist:

==========================  =========================  =========================
figure                      area script (kept)         ABC ``&nf``
==========================  =========================  =========================
cells at synthesis          47,902                     41,915
area at synthesis (um2)     705,969                    665,276
die (um)                    3023.48 x 2420.18          3007.16 x 2408.84
WNS at slow                 +0.492                     +0.089
loop stages 10 / 11 / 12    +1.830 / +2.342 / +1.372   +1.302 / +0.989 / +0.273
2048x64 read                +1.003                     +1.001
==========================  =========================  =========================

The worst path of the kept netlist ends at ``u_lane_0.entry_product[15]``, the entry product that now
takes its operands from the read registers in both cycles of a slot::

    u_lane_0.entry_product[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.466    9.974    0.492 (MET)

``&nf`` meets the 43,000-cell aim, but its die is only 1% smaller, and it leaves the design 89 ps and the
loop 273 ps from failing before the clock tree, routing and the fix stage. The area script is kept.

Cells by unit
-------------

``make unit_size`` on the kept netlist, against release 1.0's table:

=================  ===========  ==============  ===========  ========
unit               release 1.0  plan, expected  release 1.1  change
=================  ===========  ==============  ===========  ========
lane                    22,089          21,300       20,013     -9.4%
band builder            20,748          19,500       15,886    -23.4%
header correlator        5,016           4,000        2,570    -48.8%
interpolator             3,732           3,732        3,593     -3.7%
register file            1,123           1,123        1,108     -1.3%
frame control            2,684           2,684        2,683      0.0%
output                   2,062           2,062        2,049     -0.6%
total                   57,454          54,400       47,902    -16.6%
area (um2)             858,539              --      705,969    -17.8%
=================  ===========  ==============  ===========  ========

The band builder, the correlator and the lane saved more than the plan expected, because the changes
also replaced carried tags and addresses with counters, built the squares from their partial-product
bits, and let the correlator's write-out clear its accumulators. Release 1.1's
synthesis reads the updated kit's copy of the standard-cell Liberty and uses sg13g2_buf_2 as its
buffer, where release 1.0 read the kit's revision 0.1.4, so a few per cent of the change in the
units that did not change (interpolator, register file, output) comes from the library.

The 25% aim (at most 43,000 cells) is missed by 4,902 cells. The fixed testbench requires the band
builder at full rate and at least six correlator accumulators (see the design review), the loop is
latency-bound, and the only mapping that reaches the aim leaves too little timing margin.

Outline
-------

``make outline`` on the kept netlist::

    # synthesis               47,902 cells without 51,326 ABC buffers
    # cells at the floorplan  843,907 um2, with 5,870 scan flops and 7,268 tie cells
    # macros                  3,147,756 um2, 10 macros
    # core for 56%            7,127,969 um2, 6,226 sites by 631 rows, 2988.48 x 2385.18 um
    # rows of the floorplan   6,225 sites by 630 rows, 7,115,623 um2, 56.1%
    export DIE_AREA = 0 0 3023.48 2420.18
    export CORE_AREA = 17.5 17.5 3005.98 2402.68

The die is 7,317,366 um2, 4.1% under release 1.0's 7,627,137 um2. It is fixed in the flow's settings
and held as a goal on ``die_area_um2``. ``make check_floorplan`` passed on the placement with 0 misses
(eight chains of 733 or 734 scan cells). Every flop of the kit has an active-low reset pin, and the
floorplan ties each one with its own tie cell, so the 7,268 tie cells take 7% of the standard-cell area
at the floorplan; they were not reduced.

.. image:: place_11_layout.png

The placement of the kept netlist (run 013), drawn by ``make layout_picture`` with the cells coloured by
unit: the output logic now sits at the east end of the channel by the demapper pins, the lane between
its receive buffers and weight RAMs, and the correlator and interpolator by the west strip.

Not run on these trials: the clock tree, routing and sign-off. Hold before the clock tree (about
-0.5 ns at slow with ideal clocks) was not judged.
