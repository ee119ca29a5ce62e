Ecossaise-CEQ block specification
=================================

Ecossaise-CEQ tracks a fast-varying DTMB channel from the PN420 frame heads and equalizes the 3,780
carriers of each frame body with decision-directed intercarrier-interference (ICI) cancellation. It
sits between the synchronizer and the DFT engine on the west and the demapper on the east, and a
processor programs it over AXI4-Lite from the north. It is one flat block, `ceq`, built on IHP SG13G2
for 90 MHz at the slow corner. Ports, registers and the ordering rules seen from outside are in
:doc:`interface`. Integration rules are in :doc:`integration`.

This page is the specification that the reference model (``model/``), the RTL (``rtl/``) and the
testbench (``tb/``) follow. Every number format below is exact: the model reproduces the RTL bit for bit.

Frame and data flow
-------------------

A PN420 frame is 420 head samples and 3,780 body samples at 7.56 MS/s. One frame is 555.6 us, which
is exactly 50,000 cycles of the 90 MHz core clock, so one sample arrives every 11.9 cycles. The
synchronizer sends only the head samples, the first of each head with ``sync_sof``. The DFT engine
receives the body samples directly.

For body n, which lies between head n and head n+1:

1. The header correlator stores the 255-sample window of each head and correlates it with the PN255,
   giving 255 unthresholded taps per head.
2. When head n+1 is correlated, the interpolator reads the taps of heads n and n+1, zeroes the weak
   taps of each, and sends the mean and the half difference to the DFT engine (510 taps).
3. The DFT engine returns body n and, after it, the mean response and the half-difference response of
   body n's tap block. Bodies go into a receive buffer of each lane. Each response pairs with its own
   tap block's body and goes to the band builder.
4. The band builder computes the MMSE weight, the channel state and the slope term of every carrier and
   writes them into the weight RAM of the owning lane.
5. Each cancellation lane runs four decision-directed passes over its carriers. The fourth pass
   streams symbols with channel state to the demapper, carrier 0 first.

Settings
--------

Software writes settings into staging registers and then writes ``APPLY``, which moves all of them into
the active set in one ``aclk`` cycle. The core copies the active set into one of two settings copies
when the interpolator starts body n. That copy serves body n from its first tap to its last symbol and
is then freed. The interpolator starts a body only while a copy is free. A setting therefore takes
effect on the first body whose interpolation starts after the apply, and a half-written update is never
used. Two copies are needed because, with a long DFT turnaround, the interpolator starts body n+1 while
body n is still in its fourth pass.

Header correlator
-----------------

Head samples are counted from 0 at ``sync_sof``. Samples 82 to 336 form the window ``x[i]``,
i = 0 to 254, and are written to the header sample RAM at address i as ``{12'b0, I[9:0], Q[9:0]}``.

The chips are ``c[i] = 1 - 2*s[i]`` for i = 0 to 254, where ``s`` is the PN255 of the PN420 frame header
in GB 20600-2006, Framing structure, channel coding and modulation for digital television terrestrial
broadcasting system, the frame header clause (PN420). It is the m-sequence of the eight-stage shift
register with generator polynomial ``G(x) = 1 + x + x^5 + x^6 + x^8``, where x is one chip of delay::

    s[n] = s[n-1] xor s[n-5] xor s[n-6] xor s[n-8]

The header repeats the last 82 chips of the PN255 before it and the first 83 after it, so samples 82 to
336 hold one whole period. The block supports headers of constant phase whose samples 82 to 336 carry
``s[0]`` to ``s[254]`` with ``s[0..7] = 0,0,0,0,0,0,0,1``, and a path at delay tau (samples) then gives
its peak at tap tau. A header of another constant phase, whose sample 82+i carries ``s[(i+p) mod 255]``,
moves every peak to tap ``(tau - p) mod 255``. Headers whose PN phase changes from frame to frame are not
supported, because each head's peaks would then sit at other taps and the mean and half difference of
two heads would mean nothing.

Each tap is, for the I and Q components separately::

    acc[tau] = sum over i = 0..254 of x[i] * c[(i - tau) mod 255]      (18-bit signed, exact)
    h[tau]   = acc[tau] >>> 2                                          (16-bit signed, no saturation)

``>>>`` is an arithmetic shift right, so every division in this page rounds toward minus infinity.
``|acc|`` is at most 255 * 512, so ``h`` always fits 16 bits.

The correlator runs 43 rounds of 255 reads with six accumulators, round r giving taps 6r to 6r+5 (tap 255
does not exist), and writes tap tau to a response RAM at address tau as ``{I[15:0], Q[15:0]}``. After each
round the six taps are shifted out over six cycles, which also clears the accumulators for the next round,
and a head begins with one such clearing shift, so one head takes 11,230 cycles. The three response RAMs
rotate, so that the correlator writes one while the interpolator reads the other two. Head n's response
RAM is free again once the interpolator has passed the last tap of body n's block to the output, up to
two words before ``tap_last`` is accepted.

Interpolator
------------

For body n the interpolator uses the threshold ``T`` of body n's settings copy on both heads. For each
tap tau of each head, the tap is kept when ``I*I + Q*Q >= T`` (unsigned, 32 bits) and is zero otherwise.
With the kept taps ``a`` (head n) and ``b`` (head n+1)::

    mean[tau] = (a[tau] + b[tau]) >>> 1        (per component, 17-bit sum, result 16 bits)
    half[tau] = (b[tau] - a[tau]) >>> 1

It sends 255 words of ``mean`` (``tap_kind`` 0) and then 255 words of ``half`` (``tap_kind`` 1), tau 0
first, ``tap_last`` on tau = 254 of each. One squarer serves the four tap powers of a tau, so a word
leaves every four cycles and a block takes about 2,050 cycles, small beside the 50,000-cycle frame. The half difference is sent rather than the difference because a
full-scale tap that changes sign between heads (-20,000 to +20,000) would overflow 16 bits.

Band builder
------------

The mean response ``H[k]`` and the half-difference response ``Dh[k]`` arrive as 24-bit signed I and Q,
carrier k = 0 first. The settings used are ``NOISE_VAR`` (sigma^2, 32-bit unsigned), ``WEIGHT_SHIFT``
(G, 6-bit) and ``LEVEL`` (L, 15-bit unsigned) of the body's copy.

Weight and channel state, from ``H``::

    P  = Hi*Hi + Hq*Hq                            (47-bit unsigned)
    D  = P + NOISE_VAR                            (48-bit unsigned)
    if D == 0: W = 0, b = 0
    n  = number of leading zeros of D in 48 bits
    Dn = (D << n) >> 32                           (16 bits, 2^15 <= Dn < 2^16)
    R  = floor(2^31 / Dn)                         (17 bits, 2^15 < R <= 2^16)
    Pn = (P << n) >> 32                           (16 bits, Pn <= Dn)
    b  = min(4095, (Pn * R) >> 19)                (12-bit channel state, 4096 * P / D)
    s  = 63 - n - G                               (signed)
    Wi = sat14(( Hi * R) >>> s)   if s >= 0,  else sat14(( Hi * R) << -s)
    Wq = sat14((-Hq * R) >>> s)   if s >= 0,  else sat14((-Hq * R) << -s)

``sat14`` limits to -8,192 to 8,191 and ``sat12`` to -2,048 to 2,047. ``R`` is the pipelined reciprocal
(``ceq_recip``). ``W`` approximates ``conj(H) * 2^G / D``.

Slope term, from ``Dh``, per component::

    e  = max(0, G - 13)
    Si = sat12((Dhi * L) >>> e)
    Sq = sat12((Dhq * L) >>> e)

``S`` is the change of the received carrier over the body per unit of decision amplitude, in units of
16 LSB of ``Y``. It is twice the half difference, as the interpolator halved it. The derivation is under
`Scaling`_.

Weight word (one per carrier, in the weight RAM of the owning lane)::

    [63:50] Wi   [49:36] Wq   [35:24] Si   [23:12] Sq   [11:0] b

The mean response writes bits 63:36 and 11:0, and the half-difference response writes bits 35:12,
each with the macro's bit mask.

With two lanes, each lane also keeps the slope terms of the other lane's two carriers next to the
boundary (lane 0 keeps S[1890] and S[1891], lane 1 keeps S[1888] and S[1889]), loaded during band
building.

Receive word
------------

One per carrier, in the receive buffer of the owning lane::

    [63:40] Yi   [39:16] Yq   [15:9] zero   [8] valid   [7:4] aI   [3:0] aQ

The body writer stores ``Y`` with ``valid``, ``aI`` and ``aQ`` zero. Each pass writes bits 8:0 back with
the carrier's new decision and ``valid`` set, using the bit mask.

Decisions
---------

A decision is a pair of odd integers ``(aI, aQ)``, each stored as 4-bit two's complement. The levels
are ±1 for 4QAM and 4QAM-NR, ±1 and ±3 for 16QAM, ±1, ±3 and ±5 for 32QAM, and ±1 to ±7 for 64QAM.
``MODULATION`` values 5 to 7 behave as 4QAM.

The equalized value ``E`` of a carrier is biased by its channel state, so the slicer scales its
thresholds by ``b`` before the carrier enters the recurrence::

    t1 = (2 * L * b) >>> 12      t2 = (4 * L * b) >>> 12      t3 = (6 * L * b) >>> 12

For each component v of ``E`` (16-bit signed), with m the largest level of the constellation::

    count = number of i in 1..3 with |v| >= t_i, limited to (m - 1) / 2
    a     = +(2 * count + 1) if v >= 0, else -(2 * count + 1)

``|v|`` is computed in 17 bits. For 32QAM, whose four corners (±5, ±5) are not points, a decision with
``|aI| = |aQ| = 5`` becomes ``aQ = ±3`` (same sign) if ``|vI| >= |vQ|``, and ``aI = ±3`` otherwise.

Without the bias correction a 64QAM point at 7 with ``|H|^2 = 5 sigma^2`` (b = 0.833) arrives at 5.83 and
is decided as 5.

Cancellation passes
-------------------

Each lane runs four passes over its carriers, carrier order. For carrier k in pass p::

    Z[k] = Y[k] - L(k, k-2) - L(k, k-1) - L(k, k+1) - L(k, k+2)
    E[k] = sat16((W[k] x Z[k]) >>> 16)         per component
    a[k] = slice(E[k], t1..t3 of carrier k)

where ``x`` is the exact complex product ``(Wi*Zi - Wq*Zq, Wi*Zq + Wq*Zi)`` and ``sat16`` limits to
-32,768 to 32,767. The leakage from neighbour m = k + d into carrier k is::

    Pi = Si[m]*aI[m] - Sq[m]*aQ[m]             (exact)
    Pq = Si[m]*aQ[m] + Sq[m]*aI[m]
    Ti = (C|d| * Pi) >>> 11                    C1 = 4694, C2 = 2347
    Tq = (C|d| * Pq) >>> 11
    L(k, m) = ( Tq, -Ti)   for d > 0           (multiplied by -j)
    L(k, m) = (-Tq,  Ti)   for d < 0           (multiplied by +j)

``S[m]`` is the slope term of the neighbour that leaks, not of carrier k. With one echo at delay 200,
``S[k+2]`` differs from ``S[k]`` in phase by 2*pi*2*200/3,780 = 0.66 rad, so using ``S[k]`` would leave
65% of the leakage from k+2.

Which decision of neighbour m is used:

- m = k-2 in the same lane: the decision made in this pass. This is the four-cycle recurrence.
- m = k-1, k+1 and k+2 in the same lane: the decision of the previous pass.
- m in the other lane: always the decision of the previous pass.
- m outside 0 to 3,779, or no decision yet (pass 1 for a previous-pass decision): the term is zero.

The fixed leakage coefficients come from a channel that varies linearly between the centres of heads n
and n+1, 4,200 samples apart. Over the 3,780-sample body it changes by 0.9 times the head difference,
and the leakage from m into k = m - d of a linear ramp over N samples is
``1 / (N (exp(j 2 pi d / N) - 1))``, close to ``-j / (2 pi d)``. So ``C|d| = round(32768 * 0.9 / (2 pi |d|))``
in Q15, the real part (about 1/(2N)) being dropped.

The fourth pass outputs, for each carrier, ``sym_data = {sat12(E_I), sat12(E_Q)}`` and
``sym_csi = b``, with ``sym_last`` on carrier 3,779.

Lanes and the recurrence
------------------------

With two lanes (``N_LANES = 2``), lane 0 owns carriers 0 to 1,889 and lane 1 owns 1,890 to 3,779, each at
addresses 0 to 1,889. A lane reads its receive buffer in one cycle and writes the decision back in the
next, so it handles one carrier every two cycles and a pass of 1,890 carriers takes 3,780 cycles.
Carrier k+2 enters the recurrence four cycles after carrier k, so the decision of k in the current pass
must reach the leakage estimate of k+2 within four cycles (44 ns). The loop holds the constellation
scaling, the coefficient multiply, the subtraction, the complex multiply by ``W[k]`` and the slicer. The
terms of k-1, k+1 and k+2 use previous-pass decisions and are computed ahead, outside the loop.

Passes 1 to 3 run both lanes together, lane 1 starting each pass eight cycles after lane 0, so that lane
0's last two decisions of a pass cross the channel through two register stages before lane 1's first
carriers need them. Pass 4 runs lane 0 and then lane 1 so that symbols leave in carrier order at one
per two cycles while ``sym_ready`` is high. Lane 1's fourth pass starts only once lane 0 has issued its
last carrier, so carrier 1,890 leaves 11 cycles after carrier 1,889, a pause of nine cycles that the
two-lane frame time below includes.

With one lane (``N_LANES = 1``), the lane owns all 3,780 carriers. Each logical memory is 4,096 words
built from two 2048x64 macros, and every pass takes 7,560 cycles. The macro count stays at ten.

The block is built with one lane. At the first synthesis two lanes gave 65,486 cells and one lane
46,446 (Yosys with Booth multipliers on the kit's slow Liberty), so one lane comes nearer the planned
31,000 cells and still fits four passes in the frame. The two-lane RTL is kept and synthesizes, and
the testbench runs it on the workload and boundary cases (``make bench_lanes2``) besides the built
configuration.

The estimate of 31,000 cells was low, and the planned size is now about 57,000 cells. The signed-off
synthesis has 57,464: 57,454 standard cells and the ten macros, counted without the 60,895 ABC buffers
that the floorplan removes. Every register, clock gate and macro belongs to the unit in its name, and
every logic cell to the unit that takes the largest share of its fan-out (``make unit_size``). The lane
and the band builder, first estimated at 9,000 and 5,000 cells, are each over 20,000.

=================  =========  ======  ==========  ===========
unit               registers   cells  area (um2)  ABC buffers
=================  =========  ======  ==========  ===========
lane                   2,708  22,089     331,572       23,490
band builder           2,443  20,748     308,481       21,382
header correlator        424   5,016      60,621        5,653
interpolator             313   3,732      47,539        4,190
register file            280   1,123      20,965        1,282
frame control            761   2,684      52,906        2,588
output                   463   2,062      36,454        2,310
total                  7,392  57,454     858,539       60,895
=================  =========  ======  ==========  ===========

Frame control holds the body writer, both reset synchronizers, the tap skid buffer and the registers of
the top level, and output holds the symbol skid buffer. Areas are those of the synthesized cells, before
the floorplan turns the registers into scan flops. Only 104 of the 50,057 logic cells feed more than one
unit. A hierarchical synthesis with the same settings, in which each module is optimized alone, gives
59,391 cells, with the lane and the band builder within 2% of the table.

=======================  ================================  =====  ==========
role                     macro                             count  area (um2)
=======================  ================================  =====  ==========
receive buffers A and B  RM_IHPSG13_1P_2048x64_c2_bm_bist      4   1,966,534
weight RAM               RM_IHPSG13_1P_2048x64_c2_bm_bist      2     983,267
response RAMs            RM_IHPSG13_1P_256x32_c2_bm_bist       3     148,465
header sample RAM        RM_IHPSG13_1P_256x32_c2_bm_bist       1      49,488
total                                                         10   3,147,756
=======================  ================================  =====  ==========

Scaling
-------

Let the DFT engine scale bodies so that ``Y = g (H X + ICI + noise)``, with ``H`` in response units and
the transmitted point ``X = a x0`` for integer level ``a``. Then ``E = W Z >>> 16`` is about
``b a g x0 2^(G-16)``. Software chooses ``G`` and ``L`` so that ``g x0 2^(G-16) = L``, which puts the
point of level ``a`` at ``E = b a L``. The thresholds above are then exactly halfway between scaled
levels. The leakage ``C d S a`` in ``Y`` units needs the slope per level in ``Y`` units,
``2 Dh g x0 = 2 Dh L 2^(16-G)``, which stored in units of 16 LSB is ``Dh L 2^(13-G)``, the slope term
above. With ``L = 256`` a 64QAM point at 7 sits at ``E = 1,792`` and ``sym_data`` does not saturate.

Schedule per frame
------------------

================================================  ================  ===============
step                                              two lanes         one lane
================================================  ================  ===============
band build, 7,560 response words                  7,560             7,560
passes 1 to 3                                     11,340            22,680
pass 4 with output                                7,560             7,560
total, with pipeline latency                      26,609            37,904
================================================  ================  ===============

``frame_cycles`` counts from the first mean-response word accepted to the last symbol of that body
accepted, with every stream at full rate and ``sym_ready`` high. The specification's limit is 50,000, and
the project holds 47,500 as a goal so that 5% of the frame stays spare. The one-lane total is measured
by the testbench's workload run on the built block, the two-lane total by ``make bench_lanes2``.

Area recovery for release 1.1
-----------------------------

Release 1.0 has 57,454 standard cells at synthesis, where about 31,000 were planned. Release 1.1 keeps
the function, the vectors and the clock, and aims at 25% fewer cells (at most 43,000) so that the outline
shrinks with them. This section is the plan for that work, written before the RTL changes.

Where the area is
~~~~~~~~~~~~~~~~~

``make unit_operators`` synthesizes release 1.0's RTL again with the flow's passes, but with each group of
operators of a unit in a module of its own, and counts the mapped cells of each group. Because no
optimization crosses a group boundary, the groups add up to 18% more cells than the flat netlist, so the
table shows where the area is rather than exact figures. Adders here include comparators, and an
accumulating sum of products is counted with its multiplier.

=================  ===========  ======  =========  =====  =========  =========  ======  ============
unit               multipliers  adders  muxes and  other  pipeline   state and  groups  flat netlist
                                        shifters          flops      buffering  total
=================  ===========  ======  =========  =====  =========  =========  ======  ============
lane                    11,764   5,893      2,746  1,778      2,107        640  24,928        22,089
band builder            12,909   5,073      3,664    194      2,194        264  24,298        20,748
header correlator            0   3,566      2,513    135         32        392   6,638         5,016
interpolator             1,654   1,252      1,235    278        194        120   4,733         3,732
register file                0      51        290    956          0        280   1,577         1,123
frame control                0     202        749  1,173        164        597   2,885         2,684
output                       0     104      1,030  1,151          0        463   2,748         2,062
total                   26,327  16,141     12,227  5,665      4,691      2,756  67,807        57,454
=================  ===========  ======  =========  =====  =========  =========  ======  ============

Multipliers, with the adders that sum their products, are 39% of the cells, and the lane and the band
builder hold nearly all of them. Of the band builder's 2,458 flops, about 1,100 only carry the operand,
the carrier and the normalized power alongside the nine-stage reciprocal.

Rates and operator floors
~~~~~~~~~~~~~~~~~~~~~~~~~

With one lane the weight RAM holds one body, so the band build of body n+1 waits for the fourth pass of
body n, and band build and passes follow each other in every frame. The frame has 50,000 cycles, of
which the project keeps 5% spare (47,500).

=================  ==============================  ===========================  ===========================
unit               work per frame                  built for                    needed
=================  ==============================  ===========================  ===========================
lane               15,120 carrier steps            one per 2 cycles, 30,240     one per 2 cycles
band builder       7,560 response words            one per cycle, 7,560         one per cycle
header correlator  255 x 255 products, I and Q     8 taps a round, 8,419        6 taps a round (11,230)
interpolator       510 tap words                   one per 4 cycles, 2,050      none in the frame
=================  ==============================  ===========================  ===========================

The lane cannot go slower. Its receive buffers are single-port, so each carrier takes a read and a
write-back cycle, and four passes of 3,780 carriers already take 30,240 cycles.

By cycle count alone the band builder could take a word every two cycles (15,120 cycles, 45,470 for the
frame). The DFT engine's interface rules that out: ``frame_cycles`` is defined with every stream at full
rate, and the engine lets the block take at most four words of a response before ``dft_ready`` falls.
A response block of 3,780 words at full rate cannot be processed at half rate without a buffer of the
block's size, so the band builder keeps one word per cycle.

The correlator must end its head before the next window that the synchronizer can legally send. A head
may follow the previous one closely after a resynchronization, and the testbench sends one 15,000 cycles
after the previous head, so its window starts about 11,970 cycles after the previous window ends. The
``registers`` run also needs body 0's passes to end before cycle 110,000. Six accumulators (43 rounds of
255 reads and six write-out cycles, about 11,230 cycles) meet both, and five (about 13,260) do not. The
interpolator works before the band build and has no rate limit inside the frame, but its time adds to
the latency from head to symbols.

The floors in operators follow from those rates:

- The band builder at one word per cycle needs the two squares, a reciprocal, the products of the
  operand with R or L and the channel state product in every cycle, as release 1.0 has them. Release 1.0's
  reciprocal is a nine-stage pipeline of two quotient bits a stage, so nine stages of operand, carrier
  and power registers run beside it. Taking four quotient bits a stage halves those delay lines.
- The lane needs, per carrier, the four real products of W x Y' (14 x 25 bits) and the four of W times
  the k-2 leakage (14 x 17 bits). W x Y' is already spread over the two cycles of a carrier as three
  products in halves. The k-2 leakage sits in the four-cycle recurrence, so its four products must finish
  in one cycle and stay as eight 14 x 9 partial products, used in every second cycle. The loop is at its
  floor, set by latency rather than by rate. The entry products S x a and the threshold product
  LEVEL x b are outside the loop and can be spread over the two cycles.
- The correlator needs six accumulators per component at the rate above. Each accumulator removed
  saves an 18-bit adder and subtractor, its register and a leg of the output multiplexer.
- The interpolator already shares one squarer between the four tap powers of a tau and has no operator
  left to share.

Changes
~~~~~~~

Band builder. The reciprocal keeps release 1.0's first stage, then takes two radix-4 steps (four
quotient bits) in each of three stages and ends with one step and the compare for bit 0, which the
band builder's next register takes, so R is registered five cycles after Dn instead of ten. The leading
zeros and the normalization share one stage, and every delay line beside them is shorter, so the band
builder's latency falls from 18 to 12 cycles. The squares of the 12-bit halves are built from their
partial-product bits with each cross product taken once. A one-bit tag marks carrier 0 of a block
instead of a 12-bit carrier tag, and the carrier is counted again at the write, because frame control
gives the words of every block consecutive carriers from 0. The 56-bit scaler is one right shift of the
product times 2^14 by a clamped amount. The arithmetic and every rounding step stay exactly as
specified above, and the reciprocal is checked against ``floor(2^31 / Dn)`` for every normalized divisor
(``make recip_check``).

Header correlator. Six complex accumulators instead of eight, in 43 rounds of 255 reads, each round
shifting its taps out over six cycles, about 11,230 cycles a head instead of 8,419. One adder with a
carry-in adds or subtracts, and the write-out shifts zeros in behind the taps, which clears the
accumulators for the next round. Window samples are still not stored while a correlation runs.

Lane. The loop stages and their logic stay as they are. The entry products S x a are formed with two
multipliers, the real part in the first cycle of a slot and the imaginary part in the second, since the
slot word stays in the read registers for two cycles. The slicer threshold product LEVEL x b is formed
in two 15 x 6 halves outside the loop. One body write-data register serves both receive buffers, since a
decision write-back masks every bit above bit 8, and the neighbour window loads straight from the read
registers. The addresses that travelled with each carrier are replaced by counters, because every pass
takes the carriers in address order, so the k-2 decision is selected by a parity register instead of an
address bit. The scaled leakage of the window is kept as bits 27 to 10, since the term of k+2 shifts it
right by one more bit and the floor of a floor is exact.

Synthesis. The flow synthesizes with ABC's area script, which maps for delay and upsizes. A plain Yosys
synthesis of the same RTL with Booth multipliers and ABC's default script gives 40,189 cells and
547,913 um2 against the flow's 57,454 and 858,539, so the mapping itself holds much of the area. The
flow's synthesis settings are compared at placement, where timing can be judged, and a leaner mapping is
kept only with setup met at placement at slow.

The recurrence
~~~~~~~~~~~~~~

The loop keeps its four stages and its logic: the selection of the multiples of C2 x S by the k-2
decision, the eight partial products with W, the sum with W x Y', saturation and threshold, and the
slicer. Release 1.0's first placement met it with 1.92 ns of slack at slow. Release 1.1 adds 12% to the
wire capacitance of Metal1 to Metal5 and bans sg13g2_buf_1, which costs the loop some of that slack,
while the smaller outline shortens the wires from the weight RAM to the loop. The loop is timed first at
placement, and a change to its stages is made only if it then misses.

Schedule and size
~~~~~~~~~~~~~~~~~

The schedule of a frame does not change: the band build takes 7,560 cycles, passes 1 to 3 take 22,680
and pass 4 with output 7,560, and ``frame_cycles`` measures 37,904 (37,910 in release 1.0),
with about 12,100 cycles spare.
The correlator's longer head (about 2,800 cycles more) moves the whole body later against its head, which
the turnaround limit of :doc:`integration` does not depend on.

=================  ===========  ==============  ===========
unit               release 1.0  1.1, expected   1.1, first
                                                synthesis
=================  ===========  ==============  ===========
lane                    22,089          21,300       20,013
band builder            20,748          19,500       15,886
header correlator        5,016           4,000        2,570
interpolator             3,732           3,732        3,593
register file            1,123           1,123        1,108
frame control            2,684           2,684        2,683
output                   2,062           2,062        2,049
total                   57,454          54,400       47,902
=================  ===========  ==============  ===========

The RTL changes were expected to save about 3,000 cells (5%), because the band builder must keep its
full rate, the correlator needs six accumulators and the lane's loop is latency-bound. The first
synthesis of the new RTL (commit 38f93a4, on the updated kit) has 47,902 cells and 705,969 um2, 16.6%
and 17.8% under release 1.0, since the changes also replaced carried tags and addresses with counters
and built the squares from their partial-product bits. ABC's default mapping of the same RTL gives
41,915 cells but leaves the loop 273 ps from failing at placement, so the flow keeps the area script,
and the 43,000-cell aim is missed by 4,902 cells for the reasons of the floor analysis above. The
runs are in the run records (record 010).

Clocks and resets
-----------------

``clk`` (90 MHz) runs every unit but the register file. ``aclk`` (45 MHz) runs the AXI4-Lite slave and the
register file. Its rising edges coincide with every second rising edge of ``clk``, both clocks are
defined at time zero and timed together, so every path between them is a timed synchronous path with
11.111 ns. A signal from ``clk`` to ``aclk`` is a level or is held for at least two ``clk`` cycles.

Each domain resets synchronously. ``rst_n`` and ``aresetn`` each pass, both edges, through two flops
without asynchronous clear (``ceq_reset_sync``), and the result resets every flop of that domain on a
clock edge. Clock gates are held open while their domain is in reset. No flop in the design has an
asynchronous clear, so no flop read in the other domain can change between clock edges, and a settings
copy taken while ``aresetn`` falls holds either the old set or the reset set, never a mixture.

Test and clock gating
---------------------

Full scan, eight chains balanced in length, stitched by placement. A chain that passes between ``clk``
and ``aclk`` flops gets a lockup latch (sg13g2_dllrq_1). The two stages of each reset synchronizer are
stitched in order inside a chain of their own clock, never at the end of a chain or beside a lockup
latch. ``test_mode`` makes the reset synchronizers transparent to their reset input and holds the SRAMs
disabled. Clock gates are ``ceq_clock_gate`` around sg13g2_slgcp_1 with the test enable on ``scan_en``.
The correlator, the interpolator, the band builder, each lane and the register file's write enables have
their own gate.

Floorplan
---------

The outline was sized at the first synthesis of the one-lane block and is fixed with the RTL. Cells at
the floorplan, with scan flops, cover 1,014,934 um2 and the ten macros 3,147,756 um2. At the planned 56%
they need a core of 7.43 mm2, and a die 1.25 times as wide as tall with a 17.5 um core margin gives:

==========================  ==================================
item                        size
==========================  ==================================
die                         3088.76 x 2469.32 um (7.63 mm2)
core                        3053.76 x 2434.32 um
utilization at floorplan    56.0%
lane macro row              3 x 784.48 um + 2 x 20 um gaps
west strip                  416.64 um of 256x32 macros
channel between the rows    1,181 um tall
==========================  ==================================

The lane row and the west strip leave a 243.7 um column between them. Bank 0 of the lane's memories
(receive buffer A, weight RAM, receive buffer B) stands flush with the north edge in R0, so that its pins
face the channel, and bank 1 flush with the south edge, mirrored. The weight RAM is in the middle of each
row, so the active receive buffer is never more than one macro away. The four 256x32 macros stand in the
west strip in two facing pairs, each an R0 macro above a mirrored one, with the correlator and
interpolator logic between them and the register file above them under the AXI pins. No macro is turned
by 90 degrees. The read registers of the 2048x64 macros are placed beside their data pins, since the
read takes 9.0 to 9.3 ns of the 11.1 ns period.

Pins are grouped by interface: the test pins, the DFT engine's data, the clock and reset, the taps and
the synchronizer from south to north on the west edge, the demapper on the east edge level with the
channel, and ``aclk``, ``aresetn`` and the AXI pins on the north edge over the west strip.

Release 1.1 keeps this arrangement for any outline, and ``make outline`` derives the outline from the
synthesized netlist at the RTL freeze. It counts the cells as the floorplan holds them, with every flop
replaced by its scan equivalent, one tie cell per constant input and without the ABC buffers, adds the
macros, and sizes the core for 56% on a 1.25:1 die in whole rows and sites. The lane rows stay flush
with the east edge and the west strip hangs from the top of the core, so a smaller core only narrows the
column between them, from 243 um at the outline above to 149 um at 0.75 and 129 um at 0.70 times its
cell area. That still holds the TopMetal1 pair and the wiring from the register file and the correlator
into the channel. The clock, tap and synchronizer pins keep their distance from the top of the strip,
the DFT engine's pins take the rest of the west edge above the test pins, and the demapper pins are
centred on the channel.

At the RTL freeze of release 1.1 the synthesized netlist holds 47,902 cells. At the floorplan they
cover 843,907 um2 with 5,870 scan flops and 7,268 tie cells, and the ten macros 3,147,756 um2, so 56%
needs a core of 7.13 mm2:

==========================  ==================================
item                        release 1.1
==========================  ==================================
die                         3023.48 x 2420.18 um (7.32 mm2)
core                        2988.48 x 2385.18 um
utilization at floorplan    56.1%
lane macro row              3 x 784.48 um + 2 x 20 um gaps
west strip                  416.64 um of 256x32 macros
column between them         about 178 um
==========================  ==================================

Global placement left release 1.0's output logic in the middle of the channel, about 1,600 um from the
demapper pins, and the east end of the channel empty. We therefore spread the output registers
(``u_out`` and ``u_symbol_skid``), in their own order, over the east end of the channel level with the
demapper pins and hold them there through global placement, which places the output logic around them.
They are released for resizing and detailed placement. The placer's regions could not be used, because
with macros in the core it diverges on any region. The correlator, the interpolator and the lane already
sit by their memories and ports without a guide. In a trial placement of the release 1.0 netlist in the
outline for 0.75 of its cell area, the guide lowered the placer's weighted routing congestion from 1.125
to 1.095 and raised the worst placed slack from +0.15 to +0.24 ns, at 10% more wirelength.

Note that 17.5 um is not on the site and row grid, so the floorplan moves the core's corner to
(17.76, 18.9) um and builds one row and one site column fewer than the table above gives.

Power grid
----------

Metal1 rails follow the rows, TopMetal1 straps run north to south, and the block's supply pins are those
TopMetal1 straps, for the chip's TopMetal2 grid to meet. Over every macro a Metal5 grid crosses its
Metal4 supply pins, with one VDD and one VSS strap inside the 38.8 um band next to the pin edge where
VDD! lies. Nothing is drawn on TopMetal2. The specification allows 3% of static drop per rail, and the
first routed run measured 0.05% on each rail fed at the block pins.

Clock tree
----------

``clk`` enters on the west edge. The tree builder clusters the registers by eight, which is also the
kit's fanout limit, and the clock gates of the correlator, interpolator, band builder, lane and register
file each drive their own branch. The SRAM clock pins are taken off the tree before it is built and hung
back on it at points that arrive 0.5 to 1.0 ns before the registers' mean, each through a repeater beside
the pin. That gives the 9.3 ns read more room, and meets the SRAM input hold times without long delay
chains. The ``aclk`` tree is small, and delay cells at its root bring its mean latency to within 0.1 ns of
``clk``'s.

Synthesis
---------

The block is synthesized flat, with Booth multipliers and ABC's area script, whose buffers the floorplan
removes. Register arrays are mapped word by word before synthesis and FSM recoding is off, so that every
register of the netlist keeps its RTL name and pairs with the RTL in the sign-off's equivalence of
registers.

Closure on the routed database
------------------------------

A scripted fix stage follows routing (``make fix``). It loads the slow, fast and typical views with the
routed parasitics and, in order: brings the ``aclk`` balance cells to the size that best matches the two
mean latencies, gives each register clock pin over 145 ps of slew at typical a clock buffer of its own,
repairs slew, capacitance and fanout, then setup and hold with a margin, repairs slew again, gives each
SRAM input over 0.5 ns of slew at slow a buffer beside its pin, and puts a buffer after the driver of
each net with a cell input over 1.75 ns at slow. Before these, an SRAM clock whose lead at slow is under
0.5 ns is moved up the clock tree, one net at a time and up to four, to the lead nearest 0.75 ns. Only new and resized cells are legalized; the nets
whose pins changed are routed again, antennas repaired and the fill placed anew. The routed block that
sign-off judges is this stage's result.

RTL freeze
----------

Release 1.0's RTL was frozen at commit 6c93e28, and release 1.1's is frozen at commit 38f93a4, with the
outline derived from its first synthesis. A later RTL change needs a reason from a report, a review or
a failing test, written in its commit message.

Kit-update ECO
--------------

The ECO below belongs to release 1.0, whose routed database it changed. Release 1.1 is built from RTL on
the kit as updated, so ``make signoff`` no longer runs it, and it is rebuilt from the tag ``v1.0``.

A late update of the kit bans four cells (``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_buf_1`` and ``sg13g2_mux4_1``) and raises the wire capacitance of Metal1 to Metal5 by 12%.
``make kit_update`` writes a run-time copy of the changed views under ``build/kit``: the flow platform's
standard-cell Liberty of the three corners with the four cells marked ``dont_use``, the flow's layer RC
with the higher capacitance, and the kit's extraction rules with the coupling and ground capacitance
of Metal1 to Metal5 raised by the same factor. The installed kit is never edited.

The frozen design is not rebuilt for the update. ``make eco`` starts from the signed-off routed database
(``lanes1_fix``) and writes the variant ``lanes1_eco``. Sign-off first extracts the start database with
the updated rules, one SPEF a corner, and the stage times the design with those and the updated
Liberty. It then works in this order:

#. Every ``sg13g2_buf_1`` becomes a ``sg13g2_buf_2`` in place, and a small delay cell would become a
   ``sg13g2_dlygate4sd3_1``. The signed-off database holds no ``sg13g2_mux4_1`` and no small delay
   cell, so the stage stops on one rather than carry an untried replacement.
#. The ``aclk`` balance cells and the buffers that the two clock roots drive are resized, one swap a
   round, to bring the mean register latencies at slow within 0.05 ns. A swap keeps the nets and
   their extracted parasitics, so the figure is the one sign-off will see.
#. SRAM clock leads, clock-pin slew, slew and capacitance, setup and hold are repaired as in the fix
   stage, with ``sg13g2_dlygate4sd3_1`` as the only delay cell.
#. Only new and resized cells are legalized, the nets whose pins changed are routed again, antennas
   are repaired and the fill is placed anew.

Sign-off of the ECO uses ``signoff/ceq_eco.toml``, which names the updated Liberty and extraction
rules for each corner, keeps ports, logic, pins, pin order and outline frozen against the signed-off
database, and holds the ``aclk`` balance at slow and fast as goals. The project's own scripts count the
banned instances and the changed share (at most 5% of the instances, not counting the replaced banned
cells) and hold the macros to their places (``scripts/eco_checks.py``).

Power recovery for release 1.2
------------------------------

Release 1.1 signs off at 35.09 mW on the testbench workload at typical, of which 15.37 mW is the clock
network, 12.37 mW the registers, 5.40 mW logic and 1.96 mW the SRAMs. Release 1.2 keeps the function,
the vectors, the clock, the outline and the pins of release 1.1, so that it replaces 1.1 in the chip
unchanged, and aims at 20% less power on the same workload (at most 28.0 mW). This section is the plan
for that work, written before the RTL changes.

Where the power is
~~~~~~~~~~~~~~~~~~

About four fifths of the power follows the clock: the clock tree, and the internal power of every flop
that sees an edge, whether or not it takes a new value. Release 1.1 has five clock gates, one for each
of the correlator, interpolator, band builder, lane and register file writes, each open whenever its
unit has any work. Inside an open unit, most register groups load only in some cycles, and frame
control, the output queue, the input registers and the skid buffers have no gate at all, so they are
clocked in every cycle of the frame. ``make power_tables`` prints the breakdown of a sign-off power
report by unit and cell group, and the clock and load duty of every register group on the workload.
The figures below are release 1.1's: its power report comes from sign-off's ``power`` check on the
routed block rebuilt from a fresh clone of commit 70bf2ff (35.092 mW, as in its release run), and its
duties from ``make power_tables POWER_RELEASE=v1.1``, which runs the workload on that release's RTL
over 211,201 cycles. Each clock tree cell goes to the unit whose registers and SRAMs it drives, and to
the shared row when they belong to several units.

==================  ==========  ===========  =========  =====  =====  ======
unit, mW            clock tree  clock gates  registers  logic   SRAM   total
==================  ==========  ===========  =========  =====  =====  ======
lane                     5.895        0.003      6.524  4.396  1.801  18.619
band builder             0.680        0.002      0.819  0.589  0.000   2.090
header correlator        0.414        0.002      0.406  0.176  0.113   1.111
interpolator             0.183        0.001      0.145  0.060  0.043   0.434
register file            0.310        0.001      0.202  0.000  0.000   0.513
frame control            3.220        0.000      2.738  0.082  0.000   6.040
output                   2.027        0.000      1.532  0.091  0.000   3.650
shared                   2.634        0.000      0.000  0.000  0.000   2.634
total                   15.363        0.009     12.368  5.395  1.957  35.092
==================  ==========  ===========  =========  =====  =====  ======

The duty table weighs each register bit by the share of cycles in which its clock runs (clocked
bit-cycles) and by the share in which it takes a new value (loaded bit-cycles).

=================  =====  ==================  =================  ==================
unit               bits   clocked bit-cycles  loaded bit-cycles  loaded (% clocked)
=================  =====  ==================  =================  ==================
lane               2,715               1,510                822                54.4
band builder       1,463                 157                144                91.6
header correlator    303                  78                 55                71.2
interpolator         314                  37                  3                 8.6
register file        280                  52                  0                 0.0
frame control        823                 822                 72                 8.8
output               463                 463                 23                 5.0
total              6,361               3,119              1,120                35.9
=================  =====  ==================  =================  ==================

Frame control and the output are clocked in every cycle and load in fewer than one in ten. The lane's
unit gate is open in 55.6% of the cycles, and its read registers, window and write data load in about
a third of those. The band builder is open in 10.8% of the cycles and then loads in nearly all of them.

Clock gates
~~~~~~~~~~~

A register group that holds its value under a load condition goes behind its own ``ceq_clock_gate``.
Each group has one named load signal, which is both the condition under which its registers load and
the gate's enable, so that a fault in the enable changes the function as well as the power. The gate
keeps its test enable on ``scan_en``, and like the unit gates it is held open while its domain is in
reset, so a synchronous reset always reaches the group. Valid flags, counters and state registers load
in every cycle or must fall back to zero, so they stay on their unit's clock. A gate only removes edges
in which its group would have kept its value.

The groups are:

=============  ====================================================  =====================================
unit           registers                                             load signal
=============  ====================================================  =====================================
frame control  ``sample_sof``, ``sample_i``, ``sample_q``            ``sync_valid && sync_ready``
frame control  ``dft_word_data``, ``_kind``, ``_last``                ``dft_valid && dft_ready``
frame control  ``queue_word[i]``, one gate each of four              a DFT word written to entry i
frame control  settings copy c, one gate each of two                 the copy granted to a body
frame control  ``body_buffer``, ``body_carrier``, ``body_data``      a body word leaves the queue
frame control  ``response_kind``, ``_carrier``, ``_data``             a response word leaves the queue
frame control  receive writer's ``lane_buffer``, ``_address``,       ``body_valid``
               ``_data``
frame control  tap skid buffer's output and skid words               a word moves in, a word is held
output         ``queue_word[i]``, one gate each of ten               a symbol pushed into entry i
output         symbol skid buffer's output and skid words            a word moves in, a word is held
lane           read registers, one gate for each SRAM                a read at the edge before
lane           ``rx_body_data``                                      ``body_write``
lane           ``weight_ram_data``, ``weight_ram_kind``              a weight word for this lane
lane           the shifting window (526 flops)                       ``pass_start || entry_valid[0]``
lane           ``window_leak_imag[0]``                               ``pass_start || entry_valid[1]``
lane           ``weight_5``, ``state_5``, ``back_slope_5``           ``stage[5]``
lane           ``weight_7``, ``state_7``, ``back_slope_7``           ``stage[7]``
=============  ====================================================  =====================================

The lane's read registers today load in every cycle, although each SRAM is read at most every second
cycle and only one of the two receive buffers serves a pass. The SRAM reads at the edge after its
command registers load, so a one-bit flag per SRAM, loaded in every cycle from the macro's own read
enable, marks the edge at which its read register loads. The register then holds the word for both
cycles of the slot, as the entry expects, and in test mode, where the SRAMs are disabled, it holds its
scanned value.

Four enables come from input ports with the registered readies: the sample and DFT word registers
load on the transfer itself, and the skid buffers' output words load when ``tap_ready`` or ``sym_ready``
frees them. Their paths to the gates are timed against the inputs' budgets like any other path.

The band builder, correlator and interpolator keep their unit gates only. The DFT engine sends each
response block at full rate, so the band builder's stages are full while it runs, and the correlator's
accumulators and the interpolator's four-cycle phases load in nearly every cycle that their units run.
The lane's product and loop stages load in both cycles of every slot and stay on the unit gate. So do
``weight_9``, ``state_9``, ``state_11`` and the pass settings, because they feed the loop, and behind a
second gate they would launch later than the loop's own registers.

SRAM enables
~~~~~~~~~~~~

An SRAM draws power only in a cycle with its enable high. The lane reads the receive and weight words
of a slot once, writes a decision back once a carrier, and enables nothing in between. The fourth pass
writes its decisions back although no later pass reads them, and the next body into that buffer
overwrites the whole word, so the output pass no longer selects the buffer for a write-back. Only the
select changes: ``write_back`` and the lane's busy signals keep their timing, so that ``dft_ready`` and
``frame_cycles`` stay as they are. The receive buffer then holds the third pass's decisions at the end
of a body, which nothing reads.

Clock tree
~~~~~~~~~~

Each gate drives the clock pins of its group only, so global placement puts it among them and the tree
builder builds a small subtree below it. The SRAM clock pins stay on the lane's unit gate, taken off the
tree and hung back ahead of the registers as before, so the SRAM clock lead of 0.5 to 1.0 ns and the
``aclk`` balance within 0.1 ns are planned as in release 1.1. The clock report judges both at slow and
fast after the tree, and the clock power and insertion delay are reported there, before routing.

Tie cells
~~~~~~~~~

The floorplan gives every constant input its own tie cell: 7,268 in release 1.1, for the 5,870 flop
reset pins and 1,398 other constant inputs, most of them the SRAMs' test and delay pins, 7% of the
standard-cell area. Release 1.2 shares
tie cells, each serving the inputs near it up to the kit's fanout limit of eight, which returns most of
that area and a little leakage.

Expected saving
~~~~~~~~~~~~~~~

The saving of a group is its flop power and its share of the leaf clock buffers' power, times the
fraction of its clock's cycles in which it takes no new value. This is an upper estimate, since the
flop power also holds the data switching, and the new gates draw some power of their own.

=============================  ==================  =============  ==================
group                          flop and leaf (mW)  load duty (%)  expected saving (mW)
=============================  ==================  =============  ==================
output queue                                2.238            5.4               2.118
input queue                                 1.195           16.1               1.003
lane read registers                         1.281           38.6               0.786
settings copies                             1.150            0.0               1.150
body, lane and DFT words                    1.107           16.1               0.928
tap and symbol skid buffers                 0.989     0.0 to 5.4               0.976
lane window                                 2.045       28 to 58               1.210
lane write data                             0.496       19 to 29               0.369
sample register                             0.122            0.8               0.121
=============================  ==================  =============  ==================

The window's ``window_leak_imag`` is counted for its three shifting entries only. The planned
groups in the table's thirty largest add up to 8.66 mW, and smaller ones such as the
response word, ``sample_q`` and the carriers of stages 5 and 7 add a few tenths more. Stopping the
fourth pass's write-back removes 3,780 of about 34,000 receive-buffer accesses a body, about 0.17 mW
of the 1.40 mW that those SRAMs draw. Against 35.09 mW this gives about 26.4 mW, so the plan keeps the
aim of at most 28.0 mW with some margin for the gates, the longer clock tree below them and the
estimate's error. Clock power is judged after the tree by ``make clock_power``, which weighs each gate
by its share of the workload, before routing.
