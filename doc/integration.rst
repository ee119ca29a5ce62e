Integration notes
=================

Ecossaise-CEQ is one hard block, ``ceq``, with its pins on three edges: the synchronizer, the DFT engine,
the core clock and the test pins on the west, the demapper on the east, and the AXI4-Lite bus with its
clock on the north over the block's west strip. Ports and registers are in :doc:`interface`. This page
covers what the chip around the block must provide.

Clocks
------

``clk`` is 90 MHz and ``aclk`` 45 MHz. The block times every path between them as synchronous, so
``aclk`` must be derived from the same source with its rising edges on every second rising edge of
``clk``. The rising edges of ``clk`` and ``aclk`` must reach the block's pins within 0.05 ns of each
other (the hold uncertainty), and within 0.3 ns for setup. The block's own ``aclk``
tree is balanced to ``clk``'s insertion delay within 0.1 ns, so the chip delivers both with equal
latency to the pins. No clock is asynchronous to another, and no synchronizer is placed on any data path
between them.

In scan shift both clock ports run at 25 MHz from the tester, in phase.

Resets
------

``rst_n`` and ``aresetn`` are active low and may be asserted and released at any time relative to their
clocks. Each is synchronized inside the block on both edges. A pulse must last at least four cycles of
its own clock, and the clock must run during the pulse, because the whole domain resets synchronously.

Either reset may be used alone. A core reset leaves the register file programmed, so software need not
write the settings again. An AXI reset returns the settings to their reset values, which serve every body
whose interpolation starts after it, while the body in progress finishes with its copy. The usual
power-up sequence is both resets together, then the settings, then ``APPLY``, then the synchronizer.

Programming
-----------

Software writes ``MODULATION``, ``THRESHOLD``, ``NOISE_VAR``, ``WEIGHT_SHIFT`` and ``LEVEL`` and then
``APPLY``. The new set serves the first body whose interpolation starts after the apply, which is about
15,230 cycles after the ``sync_sof`` of the head that ends that body. ``WEIGHT_SHIFT`` and ``LEVEL`` follow
from the gain between the DFT engine's body and response outputs (see Scaling in :doc:`plan`).
``STATUS`` is polled and cleared by writing ones.

DFT engine
----------

The engine must return blocks in the order it received the work, one body block for each head start
and one pair of responses for each tap block, and every block must be exactly 3,780 words. With an engine turnaround T (cycles from the end of a body, or from the last tap of a block, to
the first returned word), the block's schedule for body n, counted from the ``sync_sof`` of head n+1, is:

=====================================  ==========================
event                                  cycle
=====================================  ==========================
body n complete in the engine          0
head n+1 window complete (sample 336)  about 4,000
correlation done, settings copy taken  about 15,230
tap block sent (510 taps)              about 17,280
body n returned                        T to T + 3,780
responses of body n                    17,280 + T to 24,840 + T
last symbol of body n                  about 55,190 + T
=====================================  ==========================

The correlator takes 11,230 cycles and the interpolator sends one tap every four cycles. With one lane
(``N_LANES`` = 1, as built) the band build and four passes take 37,904 cycles from the first mean-response
word to the last symbol, as measured by the testbench's workload run.

The receive buffers hold body n from T until its fourth pass has queued its last symbol, about ten
symbols before the last symbol at 55,190 + T, and body n+2 arrives at 100,000 + T, so the two buffers
never stall the body stream. The weight RAMs are free again at the same point, and the responses of
body n+1 start at 67,280 + T, so they never stall the responses either. The binding limit is the pair of
settings copies: body n holds its copy until its last symbol, and the interpolator needs a free copy for
body n+2 at about 115,230. The longest turnaround without a stall is therefore about 60,000 cycles
(1.2 frames). Beyond it the interpolator waits, and once all three response RAMs are held a head is
dropped (``HEAD_DROPPED``). A correlated head that no body can use, because both its neighbours were
dropped, keeps its response RAM until it is the oldest head held and no tap block is being sent.
Bodies that reach the engine while a tap block waits come back between body n and its responses, and
each response still pairs with its own body (see :doc:`interface`).

Responses that the engine returns for taps sent before a core reset are discarded, which assumes that the
engine's turnaround is shorter than the two frames the block needs to send its first tap block after a
reset.

Demapper
--------

The demapper receives 12-bit I and Q soft symbols, biased by the channel state ``b`` that comes with each
symbol (``sym_csi``, 4,096 times the MMSE gain). A level-a point sits at ``E = b a L``. A demapper that
wants unbiased values divides by ``b``.

Hand-off views
--------------

``make views`` writes the views of the signed-off block into ``build/views/ceq/``, with the updated kit's
standard-cell Liberty (``KIT_SLOW_LIB_FILES``, ``KIT_TYP_LIB_FILES`` and ``KIT_FAST_LIB_FILES``) and the
SPEF of the block's sign-off run. For release 1.0, ``make eco_views`` writes those of its ECO database
(variant ``ECO_VARIANT``, by default the flow variant with ``_eco``) into ``build/views/ceq_eco/``, with
the SPEF from ``build/signoff/ceq_eco/parasitics/``. Every file is named for the block, ``ceq_top``. The
figures in this section come from release 1.2's views, which ``make release`` built in run 029 from the
signed-off variant ``lanes1_fix_fix`` and the ``--release`` sign-off run on it.

A run that misses an input, or whose step writes nothing, stops with ``VIEWS FAIL`` and leaves the
previous views in place. ``make views_bad`` checks that a missing database and a missing SPEF folder
are refused.

==========================  ==============  ==========================================================
file                        size            content
==========================  ==============  ==========================================================
ceq_top.gds                 114.6 MB        final layout with filler cells, as the flow wrote it
ceq_top.lef                 49.2 kB         abstract with pins and obstructions
ceq_top_pins.txt            21.5 kB         pin order
ceq_top.v                   7.6 MB          netlist without supply pins
ceq_top_pg.v                9.6 MB          netlist with VDD and VSS on every cell
ceq_top_CORNER.lib          213 kB each     timing model of the functional mode
ceq_top_CORNER.spef         75.7 MB each    parasitics of the sign-off extraction
ceq_top_func.sdc            3.8 kB          functional mode constraints
ceq_top_shift.sdc           2.7 kB          scan shift constraints
==========================  ==============  ==========================================================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``. The SPEF files are those that
sign-off extracted for each corner (``build/signoff/ceq/parasitics/``, set by ``VIEWS_SPEF_DIR``), so
the chip can time the netlist flat with the same parasitics that signed the block off. The fill and
decap cells are left out of both netlists, as they have no signal pins. The antenna diodes stay in.

Abstract and layers
~~~~~~~~~~~~~~~~~~~

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``. The macro is 3023.48 x 2420.18 um
(class BLOCK) and holds:

- 285 signal pins, each a 0.2 x 0.72 um rectangle at the die edge, on Metal2 along the north edge and on
  Metal3 along the west and east edges. None is on the south edge.
- The supply pins VDD (USE POWER) and VSS (USE GROUND), each 39 TopMetal1 straps 4.0 um wide that run
  north to south over the core (y = 18.3 to 2400.9 um) at a pitch of 75.6 um, with a VSS strap 6.0 um
  west of each VDD strap.
- One obstruction per layer on Metal1 to TopMetal1, from x = 0 to 3023.48 um and from y = 18.27 um up to
  the north edge. Below y = 18.27 um the layout has no shape on any of these layers.

Inside the outline the block uses Metal1 to Metal5 for its cells and signal routes (routed on Metal2 to
Metal5), Metal1 for its rails, Metal5 and TopMetal1 for its supply grid. TopMetal2 is left to the chip,
and nothing of the block is drawn on it. The chip's TopMetal2 supply grid runs east to west, the
layer's direction, across the straps and connects to them through TopVia2. No other chip wiring may
enter the outline on Metal1 to TopMetal1. The strip below y = 18.27 um is empty but lies inside the
outline, so a chip router that follows only the LEF obstructions needs a routing blockage there. Each
signal pin is reached from outside the outline on its own layer.

``make views`` reads the abstract back into a fresh session with the kit's technology LEF and compares
every pin's layer, position and direction with the pin order file, which is written from the database.

Pin order
~~~~~~~~~

``ceq_top_pins.txt`` has one line per signal pin, with name, direction, edge, layer and the centre of the
pin in um. Lines are sorted by edge (north, east, south, west) and by x along the north and south edges
or by y along the west and east edges.

======  ======  ======  =======  =======================
edge    layer   inputs  outputs  range along the edge
======  ======  ======  =======  =======================
north   Metal2  73      41       x = 153.1 to 424.3 um
east    Metal3  1       38       y = 969.8 to 1049.6 um
west    Metal3  87      45       y = 442.7 to 1948.4 um
======  ======  ======  =======  =======================

Timing models
~~~~~~~~~~~~~

Each Liberty model is written by ``write_timing_model`` in an openroad session that loads only its own
corner. The session reads the standard-cell Liberty of the corner, the two SRAM Liberty files named in
``flow/config.mk`` (the SRAMs' -55 C files at the fast corner), the functional SDC and the corner's
sign-off SPEF, and every net with a load is checked to be annotated. From release 1.1 the block's models
take the updated kit's copy of the flow platform's standard-cell Liberty, which the flow and sign-off
read too. Release 1.0's block models took the kit's Liberty (revision 0.1.4), as its flow did, while
sign-off timed it with the platform's copy (revision 0.1.3), and its ECO's models took the updated copy. The
578 drivers without a load (the clock tree's dummy loads, unused SRAM output buffers and the unused AXI
address and protection inputs) have no wire and are not annotated. The model's copy of the SDC drops
``set_driving_cell``, because the chip's own driver is timed into the model's input pins.

The models describe the functional mode with ``test_mode`` and ``scan_en`` held low, as it was signed
off. Those two pins, the four unused AXI address bits and the six protection bits carry no check. The
resets carry a setup check only, and the four response bits ``s_axi_bresp`` and ``s_axi_rresp``, which
are tied low, carry no arc. ``scan_in`` has setup and hold checks in the functional model, because the
scan multiplexer sits inside the flops, but they matter only in shift. Scan shift is not modelled and is
timed on the netlist with the SPEF and ``ceq_top_shift.sdc``. Output delays are tables of load from 1
to 300 fF. VDD and VSS are ``pg_pin`` groups.

Each model carries the insertion delay of ``clk`` and ``aclk`` from the port to the sinks as minimum
and maximum clock tree paths. They are the tree's own, without the SDC's 5% derate. The earliest
``clk`` sink is an SRAM clock pin, which the tree feeds ahead of the registers (see Clock tree in
:doc:`plan`).

=================  ===============  ===============
corner             clk (ns)         aclk (ns)
=================  ===============  ===============
slow_1p08V_125C    2.299 to 3.673   3.349 to 3.502
typ_1p20V_25C      1.509 to 2.380   2.093 to 2.201
fast_1p32V_m40C    1.056 to 1.688   1.430 to 1.501
=================  ===============  ===============

The two SDC files are the block's own, unchanged. Both source the sign-off's ``sdc.tcl`` for
``at_mean_arrival``, which sets every port budget against the mean clock arrival at the block's
registers, so they can only be read where that file is installed.

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The ``--release`` sign-off run of run 029 measured a static drop of 0.038% on VDD (0.46 mV) and 0.051%
on VSS (0.61 mV) for the workload's 26.23 mW at the typical corner, with the grid fed at every TopMetal1
pin of the block. That leaves about 2.95% of the 3% allowed per rail to the chip's grid up to the straps,
provided the chip feeds every one of them.
