Verification
============

The block is verified against a bit-accurate Python model (``model/ceq_model``) that follows
:doc:`plan` unit by unit. ``model/gen_vectors.py`` simulates a vehicular multipath channel with Doppler
and noise, runs the model on it, and writes the vectors in ``tests/cases``. ``model/check_model.py``
tests the model itself (m-sequence, correlation peak, reciprocal accuracy, slicer cases such as the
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
symbols of the body the run expects next, and reports carriers 1,888 to 1,891 by name.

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
malformed_sync     constellations  early, missing and extra samples, a head dropped while busy
malformed_dft      constellations  short, long, kind 3 and unpaired blocks, short mean and
                                   half-difference responses, interleaved bodies
registers          boundary        every register rule, the STATUS clear rule, a read and a write
                                   meeting on one register, both resets in test mode, SRAMs held
                                   disabled in test mode, a core reset inside a tap block
longecho           longecho        an echo at delay 79 with 320 Hz Doppler, where the leaking
                                   neighbour's slope term matters
=================  ==============  ============================================================

``frame_cycles`` is taken on the first body whose response and symbols both flow at full rate, from the
first mean-response word accepted to the last symbol of that body.

With ``N_LANES`` = 1, as built, carriers 1,888 to 1,891 are ordinary neighbours. The lane boundary of the
two-lane configuration is not exercised by this testbench, which cannot override the top's parameter.

Results
-------

The figures below come from ``signoff run signoff/ceq.toml --only lock,design,bench,coverage,mutants``
on commit 9c2395d, repeated on later commits as recorded in the run table.

==========================  ==========================================
check                       result
==========================  ==========================================
bench                       12 of 12 runs pass, about 8 s together
frame_cycles                37,910 (limit 50,000)
coverage                    98.8% of lines, 97.1% of branches
mutants, all modules        29 of 30 caught (26 needed)
mutants, control logic      17 of 20 caught (14 needed)
==========================  ==========================================

Survivors: the SRAM read enable during writes, which no output can show; the interpolator's compare
valid bit and the correlator's accumulate enable, for which no port-level effect was found; and the band
builder's clock-gate enable stuck on, which only costs power.

Own checks
----------

=============================  ==================================================================
script                         checks
=============================  ==================================================================
``scripts/reset_x_sim.sh``     four-state Icarus simulation of the synthesized netlist: no control
                               output unknown after both resets, ready outputs high
``scripts/scan_shift_sim.sh``  eight chains traced and flushed with patterns at netlist level
``scripts/clock_report.tcl``   insertion delay, skew and fanout per clock, SRAM lead, aclk balance
``scripts/hold_area.tcl``      hold-buffer area as a share of standard-cell area, limit 10%
``scripts/check_floorplan.py`` utilization, aspect, pin sides, macro orientation, chains, layers
``scripts/path_excerpts.py``   worst setup and hold path per mode and corner from sign-off's
                               timing reports, for the run records; refuses a missing or cut report
=============================  ==================================================================

Each is seen to fail on a bad input through its ``_bad`` make target.
