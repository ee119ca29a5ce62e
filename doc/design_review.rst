Design review
=============

The plan was reviewed twice, on the requirements and the plan alone, by working concrete cases through
it. Each row gives the failing case as it was found, its severity, the fix that the specification now
carries, and the test or run that covers it. Bench runs are named as ``signoff`` names them
(``test=workload`` and so on). Where a row's test has not yet passed, the README lists it as open.
Every bench run and sign-off check named below passed in the full sign-off of run4_fix3 (SIGNOFF PASS,
recorded in the run records), and the project's floorplan and scan chain checks passed on run4. The
first row's two-lane case is covered by ``make bench_lanes2``, which runs in CI.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Lanes in lockstep. Lane 0 decides carriers 1,888 and 1,889 at the very end of a pass, but lane 1
       needs both for carrier 1,890 of the next pass at the same moment, after a 1 mm crossing.
     - high
     - Lane 1 starts every pass eight cycles after lane 0, the edge decisions cross through two register
       stages, and a neighbour in the other lane always contributes its previous-pass decision.
     - The block is built with one lane (``N_LANES = 1``), which has no boundary. The two-lane RTL
       keeps the fix and passes ``make bench_lanes2``: ``test=workload`` and ``test=boundary`` built
       with two lanes, every symbol equal to the model's two-lane vectors, carriers 1,888 to 1,891
       included. In the ``boundary`` vectors the decisions at those carriers change between passes,
       and the model checks that one and two lanes give different symbols. The row is closed.
   * - Slicer on the biased MMSE output. With ``|H|^2 = 5 sigma^2`` (b = 0.833) a 64QAM point at 7
       arrives at 5.83 and is decided as 5.
     - medium
     - The channel state is b = ``|H|^2 / (|H|^2 + sigma^2)`` and the slicer thresholds are scaled by b
       before the carrier enters the loop.
     - ``test=lowsnr`` (a faded channel at low SNR, decisions and symbols against the model) and the
       model's own check of the 5.83 case.
   * - ``h[n+1] - h[n]`` overflows 16 bits. Taps of -20,000 and +20,000 give 40,000, which wraps and
       flips the slope's sign.
     - medium
     - The interpolator sends the half difference and the band builder doubles the slope scaling.
     - ``test=signflip``
   * - Threshold applied by the correlator with the live register. A threshold write between heads n
       and n+1 keeps an echo in one head and zeroes it in the other, so the difference shows a change
       that never happened. A multi-register update could also be copied half-written.
     - medium
     - Taps are stored unthresholded, the interpolator applies body n's threshold to both heads, and
       settings go through staging registers and an apply register into a copy taken at the start of
       interpolation.
     - ``test=settings`` (threshold, noise variance, level and modulation changed and applied mid-frame,
       each body checked against its own settings)
   * - ``aresetn`` alone. Settings flops cleared asynchronously while the core's copy flops sample them
       form an untimed path, and the same holds from ``rst_n`` for status read by ``aclk`` flops.
     - high
     - No flop has an asynchronous clear. Each domain resets synchronously from a reset synchronized on
       both edges, so every path between the domains is a timed synchronous path.
     - ``test=axi_reset`` (aresetn falling at the settings copy, the body matching either the old or the
       reset settings wholly), ``test=core_reset``, and the crossings and timing checks of the sign-off run
   * - Chains stitched by placement can end on a reset synchronizer's first stage, next to ``scan_out``,
       which fails the crossings check after layout.
     - medium
     - Synchronizer stages are stitched in order inside a chain of their own clock, never at a chain's
       end or beside a lockup latch.
     - Scan stitching script, the project's scan chain check (position of every synchronizer stage),
       sign-off crossings on the routed netlist
   * - The 256x32 macros at R90 turn their Metal4 supply pins parallel to the Metal5 straps, so four
       macros never reach the grid. VDD! covers only 38.8 um next to the pin edge.
     - high
     - No macro is turned by 90 degrees, and one VDD and one VSS Metal5 strap lie inside the VDD! band of
       every macro.
     - Floorplan check in CI (orientation), the flow's unconnected-supply check, sign-off macros and grid
   * - The outline was sized as the die although utilization is counted over the core, which gives
       57.6%. With one lane the west strip plus a macro row no longer fits.
     - medium
     - The core is sized for 56% inside the margin, the die is 1.25:1, and the floorplan is drawn for the
       ``N_LANES`` chosen at the first synthesis.
     - Floorplan check in CI (starting utilization, aspect, fit)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Leakage terms scaled by the slope of carrier k instead of the neighbour's. With one echo at
       delay 200, ``S[k+2]`` differs from ``S[k]`` by 0.66 rad and 65% of the leakage from k+2 would
       remain. A model written from the same words would agree with the RTL.
     - high
     - Every leakage term uses ``S[m]`` of the leaking neighbour, and each lane keeps the other lane's
       two edge slope terms.
     - ``test=longecho`` (an echo near the 82-sample limit of the correlation window with high Doppler,
       where the generator confirms that the ``S[k]`` variant changes the symbols)
   * - After a core reset a body can stay paired with the next frame's response. With ``rst_n`` pulsed
       during body 6, a controller that takes buffers in order equalizes body 6 with response 7 and so on.
       A static channel hides it.
     - high
     - A response pairs with the latest complete body and frees every older one, responses to taps sent
       before the reset are discarded, and a block cut by the reset is discarded as short.
     - ``test=core_reset`` on a mobile channel, in which every output body must match its own expected
       symbols
   * - Synchronous resets driven by a signal that asserts asynchronously. Settings flops can load a
       mixture of reset and old values, or go metastable, and the core can copy that mixture.
     - high
     - Both edges of each reset pass through two flops without asynchronous clear, the whole domain
       resets synchronously from the result, and clock gates are held open during reset.
     - ``test=axi_reset`` and ``test=core_reset``; the crossings check lists each raw reset as reaching
       only its synchronizer
   * - The settings copy is overwritten while the previous body is still being equalized. With a DFT
       turnaround of 30,000 cycles the interpolator starts body n+1 during body n's fourth pass.
     - medium
     - Two settings copies, selected by body and carried through band building, passes and output. The
       interpolator starts a body only while a copy is free.
     - ``test=settings`` with a turnaround of 30,000 cycles

Review of the release 1.1 area plan
-----------------------------------

The first area plan for release 1.1 was reviewed against the requirements, the specification and the
fixed testbench before any RTL changed. The review ran the fixed bench on edited copies of release 1.0's
RTL that reproduce the planned pacing (responses taken every second cycle, correlator rounds stretched)
while keeping the arithmetic. The plan was then changed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Band builder at one response word per two cycles. The testbench reports ``frame_cycles`` only for
       a body whose response stream never saw ``dft_valid`` high with ``dft_ready`` low, so every workload
       run fails with "no body whose response and symbols both flowed at full rate". The specification's
       ``frame_cycles`` also assumes every stream at full rate.
     - high
     - The band builder keeps one word per cycle. Its saving comes from a shorter reciprocal pipeline and
       the delay lines beside it instead of from sharing over two cycles.
     - ``test=workload`` (``FIGURE frame_cycles``)
   * - At half rate six words of a mean response are taken before ``dft_ready`` falls, where the DFT
       engine allows four.
     - high
     - Removed with the half-rate band builder.
     - every bench run with a response
   * - Correlator of four accumulators (about 16,600 cycles a head). Body 0's passes then end after
       cycle 110,000, when the ``registers`` run sends a second copy of body 1, which overwrites the
       waiting buffer (``BODY_DROPPED``). A head placed 15,000 cycles after the previous one also
       arrives while the correlation runs and is dropped, so no tap block follows.
     - high
     - Six accumulators, 43 rounds of 255 reads and six write-out cycles, about 11,230 cycles a head.
       Five would take about 13,260 and miss the same case.
     - ``test=registers``, ``test=backpressure +seed=3``, ``test=malformed_sync``
   * - The internal correlator check binds eight accumulators by name, so it no longer builds against
       fewer.
     - medium
     - The check is rewritten for six accumulators and shown to fire on its mutant.
     - ``make bench_internal`` and ``make bench_internal_bad``
   * - With a 16,600-cycle correlation the repeated head 4 of the backpressure run is dropped because its
       window overlaps the correlation, not because no response RAM is free, so a fault in the free-RAM
       term would pass.
     - medium
     - With six accumulators head 4's correlation ends about 1,700 cycles before the repeat's window, so
       the intended cause holds.
     - ``test=backpressure +seed=3``
   * - Correlator times were taken from the bench's frame start and kept eight write-out slots.
     - low
     - Figures restated from ``sync_sof`` with the new write-out.
     - ``test=settings`` (turnaround 30,000)
   * - With the band builder and correlator limited as above, the RTL saves about 3% rather than 21%,
       and the 25% aim rests on the synthesis settings. A retimed reciprocal in fewer, deeper stages
       shortens every delay line beside it.
     - medium
     - Expected sizes restated, reciprocal retimed, synthesis settings compared at placement.
     - ``make unit_size`` at the first synthesis of the new RTL
   * - "Within 5% of the period" could be read as accepting a negative slack.
     - low
     - Synthesis settings are kept only with setup met at placement at slow.
     - the flow through placement

The review found the loop, the split entry products, the neighbour window kept as bits 27 to 10, the
input queue under every pop pattern, pass and body boundaries, the settings copies and the schedule
arithmetic sound.

Review of the release 1.2 power plan
------------------------------------

The power plan for release 1.2 was read against the specification, the interface and integration
notes, the RTL of release 1.1, the clock gate's Liberty and models and run record 011, before any RTL
changed. The review worked cases through the RTL by hand and ran no simulation. The plan was then
changed as the table says. The column "Covered by" names the check that covers each finding on the
new RTL; where it has not passed yet, the README lists it as open.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Neighbour window behind one gate opened by "pass start or slot entry". ``window_leak_imag[0]``
       loads in the slot's second cycle (``entry_valid[1]``). With ``entry_valid[0]`` alone it keeps
       its cleared value and every k-1, k+1 and k+2 term loses its imaginary leakage from pass 2 on.
       With both cycles the gate is open through the whole pass and saves nothing.
     - medium
     - Two gates: the shifting window (526 flops) opens on ``pass_start || entry_valid[0]``, and
       ``window_leak_imag[0]`` (18 flops) on ``pass_start || entry_valid[1]``.
     - Every bench run from pass 2 on (symbols differ), and the gate assertions of the internal checks
       (``make bench_internal``)
   * - An enable that repeats a load condition already in the RTL. A mutant that opens such a gate
       changes only power, so sign-off's mutant check counts a survivor, and about forty new enables in
       control logic could take the draw under its bars.
     - medium
     - Each group has one named load signal, used as the condition of its registers and as the gate's
       enable, so a mutant of it changes the function too. Sign-off's mutant check runs on the new RTL
       before the freeze.
     - Sign-off's ``mutants`` check; ``make bench_gates_bad``, where each gate held open must be refused
       by its assertion
   * - Read registers opened by "a read in the cycle before". The SRAM reads at the edge after its
       command registers load, so an enable taken from the command registers loads the previous
       slot's word and every carrier takes its neighbour's Y, W and S.
     - medium
     - A one-bit flag per SRAM, loaded in every cycle from the macro's own read enable (select, not
       write, not ``test_mode``), is the read register's load signal. The register then loads at the
       edge after the read and holds the word for both cycles of the slot.
     - Every bench run; gate assertions on the read registers
   * - Fourth-pass write-back stopped at ``write_back``. That signal also keeps ``pass_busy`` high, so
       ``lane_busy``, the end of the passes, the release of the buffer and ``dft_ready`` would move one
       cycle earlier in every run where a response waits.
     - medium
     - The write-back is stopped at the receive buffer's select alone. ``write_back``, its address and
       data, and every busy signal keep their timing. No fourth-pass decision is read again, with one
       lane or two.
     - ``test=backpressure`` and ``test=settings`` (cycle-exact ``dft_ready``), ``frame_cycles`` of the
       workload and ``make bench_lanes2``
   * - Valid flags in the gated groups. ``sample_valid`` loads in every cycle to fall back to zero;
       behind a gate opened on an accepted sample it would stay high and the correlator would count a
       sample in every cycle. The same holds for ``dft_word_valid``, ``body_valid``, ``response_valid``,
       ``lane_write`` and the skid buffers' valid flags.
     - medium
     - Only data registers that hold under an enable go behind new gates. Valid flags, counters and
       state stay on their unit's clock.
     - ``test=workload`` and ``test=malformed_sync``
   * - Enables taken from input ports. The sample and DFT word gates open on ``sync_valid`` and
       ``dft_valid`` with the registered readies, and the skid buffers' gates on ``tap_ready`` and
       ``sym_ready``, so these four gates carry setup checks against the inputs' budgets.
     - low
     - The four enables stay, since each register must load in the cycle of the transfer. The gates'
       enable paths are timed as ordinary paths in both modes, and the interface notes them. At slow the
       estimate leaves about 4.5 ns after the 5.5 ns budget.
     - Sign-off's ``slack`` and ``constrained`` checks
   * - SRAM clock lead and ``aclk`` balance with many more gates. About 2,400 registers gain a gate's
       delay, so the register mean moves, and the SRAM leads and ``aclk`` are already near their
       limits (0.561 to 0.961 ns, +0.081 ns at slow).
     - medium
     - The SRAM clock pins stay on the lane's unit gate and are hung back as before against the new mean,
       and the clock report judges the leads and the ``aclk`` offset at slow and fast after the tree,
       before routing. A lead over 1.0 ns after routing would need a step in the fix stage that moves it
       down the tree, which the fix stage does not yet have.
     - ``make clock_report`` on the tree and on the fixed database; sign-off's ``clocks`` check
   * - Loop inputs behind sub-gates. ``weight_9``, ``state_9`` and the pass settings feed the loop's
       multipliers and thresholds; behind a second gate they launch later than the loop's own registers,
       and the loop had 273 ps to spare under a leaner mapping in release 1.1.
     - low
     - ``weight_9``, ``state_9``, ``state_11`` and the pass settings stay on the lane's unit gate. Only the
       carrier fields of stages 5 and 7 get gates.
     - Sign-off's ``slack`` check and the loop's path excerpt
   * - Skid buffer control bits behind a gate opened only on a load. A core reset while ``sym_ready`` is
       low would leave ``sym_last`` at its old value.
     - low
     - Every gate is held open while its domain is in reset, the skid buffers' too.
     - ``test=core_reset``; ``make reset_x``
   * - The lane's unit gate is opened for memory writes alone. During band building and body reception
       about 1,400 lane registers are clocked only so that the SRAM command registers can load.
     - low
     - Not taken for release 1.2. A gate of the SRAM command registers would also carry the SRAM clock
       pins, whose hang-back points must lead the register mean by 0.5 to 1.0 ns, and a small subtree
       cannot give that lead. The saving is listed as open.
     - Listed as open in the README
   * - Smaller points. The tie cells are one per constant input: 5,870 flop reset pins and 1,398 other
       constant inputs, most of them the SRAMs' test and delay pins. The internal checks count the band builder's gate by the text
       ``u_band`` in its path, so no new gate may carry it. ``scan_en`` is latched by every gate and
       needs a setup check there. A two-lane build does not load the internal checks.
     - low
     - The tie-cell paragraph counts the constant inputs. Gate names carry no ``u_band``. The flow leaves
       ``scan_en`` free with its 5.0 ns budget, so its paths to every gate are timed and repaired there,
       while sign-off holds it constant in each mode. The two-lane build stays covered by its symbol
       comparison only.
     - ``make bench_internal``; the flow's timing reports; ``make bench_lanes2``
