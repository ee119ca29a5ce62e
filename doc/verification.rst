Verification
============

The block is verified against a bit-accurate Python model (``model/ceq_model``) that follows
:doc:`plan` unit by unit. ``model/gen_vectors.py`` simulates a vehicular multipath channel with Doppler
and noise, runs the model on it, and writes the vectors in ``tests/cases``. ``model/check_model.py``
tests the model itself (PN255 period and autocorrelation, correlation peak, reciprocal accuracy, slicer cases such as the
biased 64QAM point at 5.83, the 32QAM corner rule) and fails when a formula is broken on purpose
(``--perturb``).

Testbench
---------

The self-checking testbench ``ceq_tb`` drives ``ceq_top`` from models of its neighbours and checks every
output against the vectors. It runs under Verilator from the project root, once for each run below, and
its last line is ``BENCH PASS`` or ``BENCH FAIL`` with the reason. Each run has a watchdog.

The models act on the falling edge of ``clk``, so every input is stable at the rising edge. Head f starts
at cycle f x 50,000 + 1,000 after the first reset, one sample every 11.9 cycles. Body f is returned by the
DFT engine model at cycle (f+1) x 50,000 + 1,000 plus the turnaround (2,000 cycles unless a run sets
it). Each tap block is checked word by word against ``taps.hex``, and its responses follow the same
turnaround, in order, one word per cycle. Settings of body f are staged and applied at cycle
f x 50,000 + 40,000, and body 0's at cycle 100. The demapper model compares each output body with the
symbols of the body the run expects next, and reports carriers 1,888 to 1,891 by name. Where a run lets
bodies be dropped, each body that comes out must equal the next expected body it matches, and the run
fails if it equals none.

The DFT engine model returns one body block for every head start, as the interface requires. Where a
run starts a head that the case has no body for (a repeated or lost head), the model returns a block of
other words in that body's place.

Every run also checks the port rules. No valid drops or changes before its transfer, no output is
accepted while its domain is in reset, ``sync_ready`` is high whenever the core is out of reset, and the
first transfer after each reset is taken at E4. AXI ready, ``bvalid`` and ``rvalid`` are checked against
the transfer rules on every ``aclk`` edge. The DFT engine model counts the response words taken while a
response waits for the weight RAMs, and fails above four.

=================  ==============  ============================================================
run                case            what it shows
=================  ==============  ============================================================
workload           workload        bodies at full rate and ``frame_cycles``; two bodies' responses
                                   scaled up with matching settings, so that the reciprocal's
                                   normalization is exercised with D near 2^41
backpressure       workload        random ready and valid gaps, irregular samples, a long
                                   ``sym_ready`` stall that holds both settings copies until all
                                   three response RAMs are full and a head is dropped
constellations     constellations  all five constellations
lowsnr             lowsnr          channel-state scaling of the slicer in a deep fade
signflip           signflip        a full-scale tap changing sign between heads
settings           settings        each body uses its own settings with a 30,000-cycle turnaround,
                                   and staging writes without ``APPLY`` change nothing
core_reset         workload        ``rst_n`` alone, once cutting a body's DFT block with a response
                                   pending and once during output
axi_reset          axireset        ``aresetn`` alone, once on a settings copy, whose body matches
                                   either settings file wholly
malformed_sync     constellations  early, missing and extra samples, a head dropped while busy;
                                   stray samples after head 0 break the sequence, a repeat of
                                   head 0 starts it again, and a tap block one head start behind
                                   still pairs with its body
malformed_dft      constellations  short, long, kind 3 and unpaired blocks, short mean and
                                   half-difference responses, interleaved bodies; a long body
                                   block ahead of body 1 counts as a body
registers          boundary        every register rule, the STATUS clear rule, a read and a write
                                   meeting on one register, both resets in test mode, SRAMs held
                                   disabled in test mode, a core reset inside a tap block
longecho           longecho        an echo at delay 79 with 320 Hz Doppler, where the leaking
                                   neighbour's slope term matters
pn_header          none            three heads carrying the PN255 of the standard, generated by
                                   the bench's own shift register, through one path at delay 4
                                   with THRESHOLD 0: each mean tap block is 25,500 at tau
                                   (4 - p) mod 255 and -100 elsewhere, for phases p = 0 and 17
pairing_turnaround workload        a turnaround of 98,028 cycles, so that tap blocks fall behind
                                   the next body; every body out equals its own frame's symbols
pairing_malformed  constellations  head 2 cut after 100 samples and body 3 returned short: the
                                   response of tap block (3, 4) is discarded and body 2 freed
stray_response     workload        a response pair with no tap block outstanding, held during the
                                   passes while tap block (1, 2) is sent, is discarded and body 1
                                   pairs with its own response; +taps_after_hold sends the tap
                                   block after the hold
lost_sof           workload        420 samples without ``sync_sof`` 12,000 cycles after head 0 break
                                   the sequence, so the next tap block is (1, 2); +lost_at_frame
                                   loses head 1 at its own time
pairing_held_taps  workload        ``tap_ready`` low from tap block 0 until after head 4, so that
                                   tap block 1 leaves two head starts behind its body; its
                                   response still pairs with body 1
pairing_at_tap_end workload        each response's first word offered from 6 cycles before to 2
                                   after the next tap block's last tap; it answers its own, older
                                   tap block every time
=================  ==============  ============================================================

In backpressure the engine returns body 3 at head 4's start, and a body for the repeated head 4, held
until body 1's last symbol. Body 3 then overwrites body 2, tap block 2's response finds its body gone
and is discarded, and bodies 0, 1 and 3 come out.

``frame_cycles`` is taken on the first body whose response and symbols both flow at full rate, from the
first mean-response word accepted to the last symbol of that body.

With ``N_LANES`` = 1, as built, carriers 1,888 to 1,891 are ordinary neighbours. The two-lane
configuration is simulated by ``make bench_lanes2``, which builds the same testbench with
``CEQ_TB_LANES=2`` passed to ``ceq_top`` and runs ``test=workload`` on all four bodies and
``test=boundary`` against the two-lane vectors in ``tests/cases/lanes2``. The sign-off bench never sets
the define, so it keeps the top's default. In the boundary case the decisions at carriers 1,888 to 1,891
change between passes in every body, and one and two lanes give different symbols at 6 carriers of
body 1, as the generator checks. ``make bench_lanes2_bad`` runs the two-lane build on the one-lane
boundary vectors and must see them refused. ``make bench_defects`` runs pn_header, pairing_turnaround,
pairing_malformed, stray_response and lost_sof with their variants in both builds. Sign-off's bench
takes at most twelve runs, so these runs stay outside it and its coverage and mutants checks. With two lanes the
passes end sooner, so with the four bodies of the workload vectors a tap block falls behind the next
body only above a turnaround of about 104,000 cycles, and the two-lane build also runs
pairing_turnaround at 110,000. All three targets are CI steps.

Results
-------

The figures below come from sign-off's run of release 1.2 in run 029, ``make signoff`` from a fresh
clone of 4954629 (RTL of 191fc7a). Release 1.1's figures, from commit 38f93a4, are given beside them.

==========================  ==========================================
check                       result
==========================  ==========================================
bench                       12 of 12 runs pass
frame_cycles                37,904 (limit 50,000, goal 47,500); 37,904 in 1.1
coverage                    98.4% of lines, 96.5% of branches; 98.5% and 96.8% in 1.1
mutants, all modules        29 of 30 caught (26 needed); 29 of 30 in 1.1
mutants, control logic      17 of 20 caught (14 needed); 18 of 20 in 1.1
directed runs               25 of 25 pass in ``make bench_defects``
checks inside the block     24 of 24 runs pass, and the ten mutants fail
two lanes                   workload and boundary pass
reciprocal                  all 32,768 normalized divisors, each twice
==========================  ==========================================

The directed-run row comes from ``make bench_defects`` on the tree of commit dc10310, the internal-check
row from ``make bench_internal bench_internal_bad`` on fc589b1, the two-lane row from ``make
bench_lanes2`` on 0588b90, and the reciprocal row from ``make recip_check`` on 38f93a4, since the
reciprocal has not changed. The coverage lost in the band builder is in its saturation and large-shift
branches, which no vector reaches.

In run 029's draw of release 1.2, mutants 17, 92, 95 and 100 survive sign-off's twelve runs. The
directed runs pairing_held_taps and pairing_at_tap_end kill 17 and 100, and the checks inside the block
kill 92 in the backpressure run and 95 in the malformed_dft run (table below), but sign-off's count does
not include them. Mutant 98 of run 024's draw of the same RTL survived sign-off's runs too, and the checks
inside the block kill it in the workload run.

- 95 keeps ``in_block`` high after the last word of a block skipped for ``DFT_LONG`` (line 372 of
  ``rtl/ceq_frame_ctrl.sv``), so frame control takes the next block as the rest of the long one. In
  malformed_dft each long block is followed by a body, and the long block has already been counted as
  a body, so that body still pairs with its own response and no port changes.
- 98 holds the band builder's ``band_active`` at 1 (line 317 of ``rtl/ceq_band.sv``). This is the change
  of mutant 97 of release 1.1's draw, and ``97_band_gate_open.diff`` reproduces it.

Three mutants of release 1.1's draw survive (13, 92, and 96, which keeps the band builder's clock gate
open like 97), and 94 survived release 1.0's draw. None of them changes a port. Each was applied to a
copy of the RTL (the diffs are in ``tests/cases/mutants``), and all twelve runs still passed.

- 13 holds the read enable of lane 0's first weight RAM high during writes, so the macro writes through
  to its read register. The passes read the weight RAM only after band building has ended, since a
  response waits while passes run, so that read data is never used.
- 92 sets the interpolator's ``compare_valid`` while the pipeline is stalled. A stage is empty during a
  stall only when the last word of a tap block waits for ``tap_ready``. The empty slot carries phase 0,
  so it neither loads ``keep_a`` or ``keep_b`` nor releases a word, and the gated clock stops when the
  block ends.
- 94 lets ``acc_i[5]`` add the stale sample while the read sequencer is idle. The write-out at the end
  of each round shifts zeros in behind the taps, so every round starts from cleared accumulators and that
  value never reaches a port.
- 97 keeps the band builder's clock gate open, which only costs power.

Since the ports cannot show them, the rules that these mutants break are checked inside the block by
modules that ``tb/ceq_tb_internal.sv`` binds into the RTL modules and the kit cells:

=========================  =======================================================================
check                      rule
=========================  =======================================================================
SRAM enables               at every macro, read enable low whenever write enable is high
band builder clock         no edge of its gated clock later than 64 cycles after the last word of
                           a response block
interpolator pipeline      the valid tags of the five stages count the operations issued and not
                           yet retired
correlator accumulators    without a valid sample an accumulator holds, or during the write-out
                           takes its neighbour's value, the last one taking zero
DFT block starts           every word after ``dft_last``, and the first word after a core reset,
                           starts a block that frame control decides by its own ``dft_kind``
band builder carriers      every weight word is written to the carrier whose response word
                           entered
=========================  =======================================================================

A check fails the run through ``ceq_tb``'s own failure path and names the instance. The checks start
eight cycles after each core reset, because clock gates are held open in reset. Sign-off's design check
refuses a bench that reaches inside the block, ``bind`` included, so the file is not in ``design.json``
and sign-off's mutants check still counts such mutants as survivors. ``make bench_internal`` builds the
bench with the file and runs the twelve sign-off runs and the one-lane runs of ``make bench_defects``.
``make bench_internal_bad`` applies each diff and expects its check to fail the run:

=======  ==============  =====================================================================
mutant   run             first failure
=======  ==============  =====================================================================
13       workload        ``u_lane_0.g_bank[0].u_weight.u_macro``: read enable high during a
                         write (cycle 70,295)
92       backpressure    ``u_interp``: 1 valid tags in the interpolator pipeline for 0
                         operations in flight (cycle 68,286)
94       workload        ``u_hdr_corr``: accumulator 5 changed to (927, 0) without a valid
                         sample, expected (0, 0) (cycle 55,000)
95       malformed_dft   ``u_frame_ctrl``: DFT word 8,571 since reset follows ``dft_last`` but
                         was taken as part of the block before it (cycle 56,791)
97       workload        clock gate ``u_band.u_clock_gate`` passed an edge with no work in its
                         group (cycle 3), then ``u_band.u_clock_gate.u_gate``: band builder clock
                         running with no response in the band builder (cycle 7)
carrier  malformed_dft   ``u_band``: weight word of carrier 0 written to carrier 1
                         (cycle 74,074)
17       pairing_held    STATUS has BODY_DROPPED, expected none (cycle 226,227): a held head's
         _taps           count of head starts loses its high bit when it moves up the queue
100      pairing_at      3 of 4 bodies came out equal to their expected symbols (cycle 294,084):
         _tap_end        a tap block done in the cycle that a response pops the queue is lost
=======  ==============  =====================================================================

The backpressure run holds ``tap_ready`` low for 40 cycles once 507 taps of a block are taken, so that
the interpolator stalls with an empty stage behind its last word, which mutant 92 needs. On a netlist no
module of the RTL is instantiated, so nothing binds to the interpolator and correlator, and the bench
then turns every internal check off and prints a note. Built with the file on sign-off's flattened
synthesized netlist, ``test=workload`` from a random start printed the note and passed.

Clock gates
-----------

Release 1.2 has 42 clock gates. The internal checks bind a counter into every ``ceq_clock_gate`` and a
model of its group's work into each unit, and compare them at every ``clk`` edge after reset: a gate must
pass an edge exactly when its group has work, while its domain is in reset, or while ``scan_en`` is
high. Each unit's work is worked out from the specification's valid signals and commands (a word
accepted, an entry written, an SRAM read at the edge before, a carrier in stage 5), not from the
gate's own enable. The checks list the 42 expected gates, and a run fails if one is missing, bound
twice, or if a gate exists that the list does not name.

``make bench_gates_bad`` builds the internal bench once and runs the workload 42 times, each time with
one gate's enable held high by a plusarg, and passes only if every run fails first with that gate's
message. ``make bench_internal_bad`` also applies two RTL mutants of the new gates: 98 holds the second
bank's receive-buffer read gate open, and 99 the fourth output-queue entry's gate. Only the
backpressure run makes all 42 groups load, and the other runs never load the second settings copy or
the skid registers.

Band builder
------------

The vectors reach none of the band builder's saturation and large-shift branches, so the band builder
has a check of its own against the model. ``model/gen_band_cases.py`` writes 130 blocks of response
words (6,948 words) into ``tests/cases/band``: one full mean block, then a mean and a half-difference
block for each ``WEIGHT_SHIFT`` from 0 to 63, with ``NOISE_VAR`` of 0, 1, 2^31 and 2^32 - 1 among the
settings, words on both sides of every ``sat14`` and ``sat12`` limit, ``D`` = 0, shifts left by more than
14 and right by more than 40, and gaps long enough for the pipeline to drain. The generator counts every
branch in the model's arithmetic and refuses to write vectors that leave one unreached
(``make band_vectors_bad``). ``make band_check`` regenerates the vectors, compares them with the
committed ones, and runs ``ceq_band`` alone under Verilator against every expected weight word.
``make band_check_bad`` applies a mutant that gives -2,047 for the lower ``sat12`` limit, which the check
refuses (422 words differ).

Own checks
----------

===============================  ====================================================================
script                           checks
===============================  ====================================================================
``scripts/reset_x_sim.sh``       four-state Icarus simulation of the synthesized netlist: no control
                                 output unknown after both resets, ready outputs high
``scripts/scan_shift_sim.sh``    eight chains traced and flushed with patterns at netlist level
``scripts/clock_report.tcl``     insertion delay and skew per clock, SRAM lead, aclk balance; the
                                 largest clock fanout with and without antenna diodes, printed only,
                                 since sign-off's electrical check judges it
``scripts/hold_area.tcl``        hold-buffer area as a share of standard-cell area, limit 10%
``scripts/check_floorplan.py``   utilization, aspect, pin sides, macro orientation, chains, layers
``scripts/path_excerpts.py``     worst setup and hold path per mode and corner from sign-off's
                                 timing reports, for the run records; refuses a missing or cut report
``scripts/eco_checks.py``        no banned cell in the ECO database; at most 5% of the instances
                                 added, removed, resized or moved against the signed-off database,
                                 the replaced banned cells aside; every macro with the same master,
                                 place and orientation; banned cells by the stage that made them
``scripts/kit_update.py``        writes the updated kit's views and refuses an input that lacks a
                                 banned cell or a Metal1 to Metal5 rules section
``scripts/views.tcl``            writes the hand-off views and refuses a missing database or SPEF
``tb/ceq_tb_internal.sv``        checks inside the block that sign-off cannot run (SRAM read enable,
                                 interpolator valid tags, correlator accumulators, DFT block starts,
                                 every clock gate's edges against its group's work), built by
                                 ``make bench_internal``
``scripts/power_tables.py``      clock and load duty of every register group on the workload
                                 (``scripts/power_monitor.py`` generates the counters), and a sign-off
                                 power report by unit, cell group and register group
``scripts/clock_power.tcl``      clock network power on the tree's database, each gate weighted by its
                                 share of the workload, before routing
===============================  ====================================================================

Each is seen to fail on a bad input through its ``_bad`` make target, as is ``make layout_picture``.
``banned_by_stage`` and ``unit_size`` are counts for the documents and have no bad case.
