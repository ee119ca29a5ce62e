Ecossaise-CEQ interface
=======================

This page gives what is seen at the ports and registers of ``ceq_top``: port lists, stream rules, the
register map, what each reset does, and the outcome wherever two requests meet on one address or
resource. Number formats are in :doc:`plan`.

Ports
-----

Every input is registered near its pin and every output is driven by a flop. Each ``*_ready`` input
feeds a skid buffer. ``sync_valid``, ``dft_valid``, ``tap_ready`` and ``sym_ready`` also drive the enable
of the clock gate in front of the data registers that they load, so the block's timing model carries a
clock-gating setup check on each of them, within the input budgets below.

=============  ======  =====  =====  ===============================================================
port           dir     width  clock  use
=============  ======  =====  =====  ===============================================================
clk            in      1             core clock, 90 MHz
rst_n          in      1             core reset, active low, asynchronous to the core
sync_valid     in      1      clk    head sample valid
sync_ready     out     1      clk    high whenever the core is out of reset
sync_sof       in      1      clk    first sample of a head
sync_i         in      10     clk    sample I, two's complement
sync_q         in      10     clk    sample Q
tap_valid      out     1      clk    tap word valid
tap_ready      in      1      clk    DFT engine takes the tap
tap_data       out     32     clk    I in 31:16, Q in 15:0
tap_kind       out     1      clk    0 mean, 1 half difference
tap_last       out     1      clk    last tap of a block (tap 254)
dft_valid      in      1      clk    DFT word valid
dft_ready      out     1      clk    block accepts the word
dft_data       in      48     clk    I in 47:24, Q in 23:0
dft_kind       in      2      clk    0 body, 1 mean response, 2 half-difference response
dft_last       in      1      clk    last word of a block
sym_valid      out     1      clk    symbol valid
sym_ready      in      1      clk    demapper takes the symbol
sym_data       out     24     clk    I in 23:12, Q in 11:0
sym_csi        out     12     clk    channel state b of the carrier
sym_last       out     1      clk    carrier 3,779
aclk           in      1             AXI clock, 45 MHz, rising edges on every second clk edge
aresetn        in      1             AXI reset, active low, asynchronous to aclk
s_axi_*        both           aclk   AXI4-Lite slave, 12-bit address, 32-bit data
test_mode      in      1             test mode, static in functional use
scan_en        in      1             scan shift enable
scan_in        in      8             scan chain inputs
scan_out       out     8             scan chain outputs
=============  ======  =====  =====  ===============================================================

The AXI4-Lite ports are ``s_axi_awvalid``, ``awready``, ``awaddr[11:0]``, ``awprot[2:0]``, ``wvalid``,
``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``,
``arready``, ``araddr[11:0]``, ``arprot[2:0]``, ``rvalid``, ``rready``, ``rdata[31:0]`` and
``rresp[1:0]``, each with the ``s_axi_`` prefix.

Streams
-------

All four streams use valid and ready. A word moves on a rising ``clk`` edge where both are high. A
source never drops valid, or changes the word, before the transfer.

Synchronizer samples. ``sync_ready`` is high whenever the core is out of reset, because the synchronizer
cannot be stalled. Samples of a head arrive about every 11.9 cycles but may come at any spacing. The
sample with ``sync_sof`` is sample 0 of a head.

- A sample before the first ``sync_sof`` after reset, or a 421st sample without ``sync_sof``, is
  ignored and sets ``SOF_MISSING``.
- ``sync_sof`` after fewer than 420 samples of the previous head ends that head and sets ``SOF_EARLY``.
  If the head's window (samples 82 to 336) was complete it is still correlated, otherwise it is
  dropped.
- A head whose window starts while the correlator still reads the previous window, or completes while
  no response RAM is free, is dropped and sets ``HEAD_DROPPED``. There is one header sample RAM, so a
  window cannot be stored while the previous one is being correlated.
- A dropped head breaks the sequence. The next head is correlated, but the body between it and the
  head before the gap is not interpolated. A sample ignored for ``SOF_MISSING`` after a head also
  breaks the sequence.
- Each head start ends a body in the DFT engine: every ``sync_sof``, and for a head lost with its
  ``sync_sof``, the first sample ignored after a head and every 420th ignored sample after it.

Taps to the DFT engine. For each body, 255 mean taps (``tap_kind`` 0) and then 255 half-difference taps
(``tap_kind`` 1), tau = 0 first, ``tap_last`` on tau = 254. ``tap_ready`` may be low for any time.
A tap block is sent only while one of the two settings copies is free (see :doc:`plan`).

Data from the DFT engine. The engine returns one body block (kind 0) for every body that ends at a head
start, and one mean response (kind 1) followed by one half-difference response (kind 2) for every tap
block, each of exactly 3,780 words and all in the order it received the work. Body n therefore comes
before the responses of its own tap block, and with a turnaround beyond the limit in :doc:`integration`
bodies n+1 and later can come between them. ``dft_kind`` is read on the first word of a block and must
hold for the block.

- A body goes into a free receive buffer of both lanes. If none is free but one holds a body still
  waiting for its response, that older body is overwritten and ``BODY_DROPPED`` is set.
- A response answers only a tap block whose last tap was sent before the response's first word. A
  mean response answers the oldest such tap block that no response has answered yet.
- The response pairs with its tap block's own body. If j heads started after the start of the tap
  block's second head and before its last tap was sent (j is 0 unless the last tap is sent after the
  next head's ``sync_sof``, for example after a wait for a settings copy or for ``tap_ready``), that
  body is the one returned j body blocks before the newest body block at the response's first word,
  counting every body block, malformed ones too. If that body is not complete and waiting, the
  response is discarded with its half-difference block and sets ``RESPONSE_DROPPED``. Waiting bodies
  returned before that body are freed and set ``BODY_DROPPED``.
  The count saturates at 3, so with j of 3 or more the response is discarded and every waiting body
  returned three or more body blocks before the newest is freed.
- A response with no tap block to answer is discarded with its half-difference block and sets
  ``RESPONSE_DROPPED``. After a reset no tap block is outstanding.
- While the weight RAMs still serve the previous body's passes, the response is held at its start
  and ``dft_ready`` stays low until the passes end. Every mean response is held so, one that will be
  discarded too. Up to four words of the response are taken before ``dft_ready`` falls, because the
  input is registered and queued. No word is lost. The passes end, and the weight RAMs and that body's
  receive buffer are free again, when the fourth pass has queued its last symbol, up to ten symbols
  before ``sym_last`` is accepted. A body never waits, because only one body at a time can be paired
  with a response.
- ``dft_last`` before the 3,780th word (``DFT_SHORT``), or a 3,780th word without it (``DFT_LONG``),
  makes the block malformed. It is discarded, and after ``DFT_LONG`` the words up to ``dft_last`` are
  taken and ignored.
- Kind 3, a half-difference response without a mean response just before it, or a mean response not
  followed by a half-difference response, sets ``DFT_KIND``. The block, and a mean response left
  without its partner, are discarded. The block that follows a mean response left without its
  partner is handled as if nothing came before it.
- The half-difference response that follows a discarded mean response is discarded with it, without
  ``DFT_KIND``. The half-difference block discarded with its mean sets no flag of its own.
- A response that is discarded for any reason after it was paired frees its body and its settings
  copy, and a discarded response that was not paired frees the settings copy of its tap block.

Symbols to the demapper. Carrier 0 to 3,779 of each equalized body, ``sym_last`` on carrier 3,779, at
one symbol per two cycles while ``sym_ready`` is high, with a pause of nine cycles between carriers
1,889 and 1,890 when two lanes are built. ``sym_ready`` may be low for any time, and the
fourth pass then waits.

Register map
------------

Registers are 32 bits at word addresses, ``awaddr[1:0]`` and ``araddr[1:0]`` ignored. Fields not listed
read 0. ``wstrb`` selects the bytes written. ``awprot`` and ``arprot`` are ignored. Every response is
OKAY. A read of an unmapped address returns 0 and a write to one is ignored.

=======  ==============  ======  ============  ====================================================
offset   name            access  reset         fields
=======  ==============  ======  ============  ====================================================
0x000    ID              RO      0x4345_5101   block identifier and version
0x004    STATUS          RW1C    0             sticky error flags, bits below
0x008    APPLY           WO      0             bit 0: 1 moves all staged settings to the active set
0x00C    BODY_COUNT      RO      0             15:0 bodies output since ``rst_n``, wrapping
0x010    MODULATION      RW      0             2:0 0 4QAM, 1 4QAM-NR, 2 16QAM, 3 32QAM, 4 64QAM
0x014    THRESHOLD       RW      0             31:0 tap power threshold T
0x018    NOISE_VAR       RW      0             31:0 sigma^2, in squared response units
0x01C    WEIGHT_SHIFT    RW      26            5:0 weight exponent G
0x020    LEVEL           RW      256           14:0 level unit L of the equalized value
=======  ==============  ======  ============  ====================================================

Registers 0x010 to 0x020 are staging registers and read back as written. Their active copies are
loaded only by ``APPLY``.

STATUS bits, each set by the core and cleared by writing 1:

===  ================  ===========================================================================
bit  name              set when
===  ================  ===========================================================================
0    SOF_EARLY         ``sync_sof`` came after fewer than 420 samples of the previous head
1    SOF_MISSING       a sample came where ``sync_sof`` was expected
2    HEAD_DROPPED      a head whose window was complete could not be correlated
3    DFT_SHORT         a DFT block ended before 3,780 words
4    DFT_LONG          a DFT block reached 3,780 words without ``dft_last``
5    DFT_KIND          an unexpected ``dft_kind``
6    BODY_DROPPED      a complete body was freed without being equalized
7    RESPONSE_DROPPED  a response block was discarded
===  ================  ===========================================================================

A STATUS write clears only the flags that were set before the ``aclk`` edge at which the write is
performed. A flag that the core sets on that edge or later stays set, so no event is lost.

AXI4-Lite transfers
-------------------

The slave holds at most one write and one read. ``awready`` is high while the slave holds no write
address, and ``wready`` while it holds no write data, whose response has not been taken. A write is performed at the first ``aclk``
edge after both its AW and W handshakes, and ``bvalid`` rises at that edge. ``arready`` is high while no
read is pending. Read data is taken at the first ``aclk`` edge after the AR handshake, and ``rvalid``
rises at that edge.

Where requests meet:

- A read and a write to one register: if the AR handshake is on the same edge as the later of the AW and
  W handshakes, or earlier, the read returns the old value. If it is later, the read returns the new
  value.
- A write to a staging register during a frame changes nothing in the core until ``APPLY``.
- ``APPLY`` in the same cycle as the core's settings copy: the copy takes the active set as it was
  before that edge, and the new set serves the next body.
- A STATUS write of 1 to a flag that the core sets on the edge where the write is performed leaves
  the flag set.
- The core copies the active set when the interpolator starts a body. A setting takes effect on the
  first body whose interpolation starts after the apply.

Resets
------

Each reset input is synchronized in its own domain, both edges, through two flops. A reset pulse must
last at least four cycles of its clock.

========================  ===================================================================
event                     outcome
========================  ===================================================================
``rst_n`` low             From the third ``clk`` edge after it falls, the core is cleared:
                          ``sync_ready``, ``tap_valid``, ``dft_ready`` and ``sym_valid`` are low,
                          receive buffers, weight RAMs and heads are forgotten, STATUS and
                          BODY_COUNT read 0 and both settings copies are free. Register values,
                          staging and active, are kept, and the AXI slave keeps working.
``aresetn`` low           From the third ``aclk`` edge after it falls, ``awready``, ``wready``,
                          ``arready``, ``bvalid`` and ``rvalid`` are low and every register of the
                          register file returns to its reset value, the active set too. STATUS
                          and BODY_COUNT belong to the core and keep their values. The core
                          finishes the body in progress with its settings copy. A body whose
                          interpolation starts later takes the reset values.
end of a reset            Counting E1 as the first rising edge of the domain's clock at which its
                          reset input is high, ``sync_ready``, ``dft_ready``, ``awready``,
                          ``wready`` and ``arready`` rise at E3, so the first transfer on each of
                          these ports is taken at E4.
aresetn at the copy       A settings copy taken on the edge where the active set returns to reset
                          values holds the old set. One taken a cycle later holds the reset set.
                          It is never a mixture.
========================  ===================================================================

After ``rst_n``, responses from the DFT engine to taps sent before the reset are discarded, since no tap
block is outstanding. A block cut by the reset ends in a short tail, which is discarded as
``DFT_SHORT``. The receive buffers are cleared by the reset and a response pairs only with its own
tap block's body, so a body that arrived before the reset is never equalized with a later frame's
channel response.

Test
----

In functional use ``test_mode`` and ``scan_en`` are held low. With ``test_mode`` high the reset
synchronizers pass their reset input straight through and every SRAM is disabled. ``scan_en`` high
shifts the eight chains from ``scan_in`` to ``scan_out``, with both clocks at 25 MHz.
