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
``clk``, at the block's pins within the clock uncertainty (0.3 ns setup). The block's own ``aclk``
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
12,200 cycles after the ``sync_sof`` of the head that ends that body. ``WEIGHT_SHIFT`` and ``LEVEL`` follow
from the gain between the DFT engine's body and response outputs (see Scaling in :doc:`plan`).
``STATUS`` is polled and cleared by writing ones.

DFT engine
----------

The engine must return blocks in the order it received the work, and every block must be exactly 3,780
words. With an engine turnaround T (cycles from the end of a body, or from the last tap of a block, to
the first returned word), the block's schedule for body n, counted from the ``sync_sof`` of head n+1, is:

=====================================  ==========================
event                                  cycle
=====================================  ==========================
body n complete in the engine          0
head n+1 window complete (sample 336)  about 4,000
correlation done, settings copy taken  about 12,420
tap block sent (510 taps)              about 14,470
body n returned                        T to T + 3,780
responses of body n                    14,470 + T to 22,030 + T
last symbol of body n                  about 52,380 + T
=====================================  ==========================

The correlator takes 8,419 cycles and the interpolator sends one tap every four cycles. With one lane
(``N_LANES`` = 1, as built) the band build and four passes take 37,910 cycles from the first mean-response
word to the last symbol, as measured by the testbench's workload run.

The receive buffers hold body n from T to 52,380 + T, and body n+2 arrives at 100,000 + T, so the two
buffers never stall the body stream. The weight RAMs serve body n until 52,380 + T, and the responses of
body n+1 start at 64,470 + T, so they never stall the responses either. The binding limit is the pair of
settings copies: body n holds its copy until its last symbol, and the interpolator needs a free copy for
body n+2 at about 112,420. The longest turnaround without a stall is therefore about 60,000 cycles
(1.2 frames). Beyond it the interpolator waits, and once all three response RAMs are held a head is
dropped (``HEAD_DROPPED``).

Responses that the engine returns for taps sent before a core reset are discarded, which assumes that the
engine's turnaround is shorter than the two frames the block needs to send its first tap block after a
reset.

Demapper
--------

The demapper receives 12-bit I and Q soft symbols, biased by the channel state ``b`` that comes with each
symbol (``sym_csi``, 4,096 times the MMSE gain). A level-a point sits at ``E = b a L``. A demapper that
wants unbiased values divides by ``b``.
