Routed runs of release 1.2: hold, port skew and aclk after routing
===================================================================

Two ``make signoff`` runs from fresh clones, at 98501a4 (run 018, 8 threads) and at 5372702 (run 019,
6 threads, with ``aclk`` balanced by buffers after the tree), built the gated block to GDS and signed it
off. Both ended in ``SIGNOFF FAIL`` on the same three checks, with every other check passing, the rtl,
equiv, gatesim, mutants, DRC and LVS checks among them::

    FAIL  slack        26 of 30 items passed
    FAIL  clocks       15 of 16 items passed
    FAIL  goals        7 of 8 items passed
    figures: ... power_mw=25.869 ... setup_slack_ns=0.16581 hold_slack_ns=-0.048555 ...
             aclk_balance_slow_ns=0.20163 aclk_balance_fast_ns=0.038193
    SIGNOFF FAIL ceq (not signed off): 25 passed; failed: slack, clocks, goals

(run 019's lines). Power on the workload at typical was 25.851 mW in run 018 and 25.869 mW in run 019,
against 35.092 mW for release 1.1, with the clock network at 11.34 mW against 15.37 and the registers at
7.48 mW against 12.37.

Hold
----

Three scan paths between gated branches, from the band builder's ``first`` tags to the output queue's
read pointer, missed hold at fast and typical in both modes::

    hold/func/fast_1p32V_m40C -0.048555 ns (at least 0), u_band.first[1]$_DFF_P_/Q to
        u_out.read_pointer[1]$_SDFFE_PN0P_/SCD; 3 of 12868 endpoints miss

The fix stage had repaired hold to its margin of 0.03 ns with the flow's single SPEF and reported +0.031 ns
at fast. Sign-off extracts each corner with its own RC, and with the gated tree the two differ by up to
0.08 ns on these paths. The fix stage now repairs hold to 0.12 ns (commit 3b84265).

Port skew
---------

::

    port_skew/func/slow_1p08V_125C/clk 0.5464 ns (at most 0.5), symbol_last_accepted$_SDFF_PN0_/CLK at
        3.888, mean 3.341; 3 of 232 port registers over

The three registers by the demapper pins (``symbol_last_accepted`` and the symbol skid buffer's two
valid flags) sit on a late leaf of the tree. The fix stage now moves the clock pin of a clk port register
more than 0.45 ns late at slow up the tree by up to two nets (commit b22f52d). On run 018's database
this brought all three to 0.123 ns after the mean.

aclk after routing
------------------

The tree stage balances ``aclk`` at slow on estimated wires. After routing the estimate did not hold, and
the error went the other way from the tree stage's figures:

==========================  =========================  ==============================
run                         after the tree, slow/fast  signed off, slow/fast
==========================  =========================  ==============================
018, delay cells at root    -0.048 / -0.337 ns         -0.216 / -0.184 ns
019, buffers at root        -0.008 / -0.294 ns         +0.202 / +0.038 ns
==========================  =========================  ==============================

In run 018 the fix stage's one swap of a delay cell overshot from +0.236 to -0.206 ns, and in run 019 its
two swaps of buffers left +0.254 ns at slow. A balance at the tree stage on both corners, with a chain of
sg13g2_buf_16 spread over 230 um, was tried on run 019's placement and gave +0.028 and -0.006 ns after the
tree, but since routing moves the balance by 0.2 to 0.4 ns it was not taken. The fix stage, which sees
the routed wires, now judges the worse of slow and fast over up to twelve swaps (commit 22dfd32).

The SRAM clock leads, which were 0.477 to 0.494 ns at five macros after the tree, passed the own clock
report after the fix stage in run 019. Scan passed there: 8 chains, 5,938 flops, 4 lockup latches, 1,526
shift cycles, 0 mismatches.

Runs 020 and 021
----------------

Run 020 took run 019's routed database through the fix stage of commit 22dfd32 (hold margin 0.12 ns,
``aclk`` judged at both corners) and signed it off with commit 3b23165, whose changes from 22dfd32 are
the power goal and documents. The fix stage reached 0.060 ns for ``aclk`` in nine swaps over 36 minutes.
Sign-off ended::

    PASS  goals        9 of 9 items passed, 0 s
    figures: ... power_mw=25.919 ... setup_slack_ns=0.16445 hold_slack_ns=-0.013827 ...
             aclk_balance_slow_ns=0.01262 aclk_balance_fast_ns=-0.0321
    SIGNOFF FAIL ceq (not signed off): 26 passed; failed: slack, clocks

and every own check passed: scan (8 chains, 5,938 flops, 1,526 shift cycles), the clock report (``aclk``
0.063 ns at slow and -0.055 ns at fast), hold buffers 2.00%, four-state reset, floorplan, banned cells.
The slack check failed on one input path, from ``dft_data[32]`` to the DFT word register
behind its gate, by 0.014 ns at fast in both modes. The fix stage had it at +0.120 ns: it times all three
corners in one session, where the port budgets count from one register near the mean of every corner,
while sign-off takes each corner's own. The port step moved no register in this run, since it ran before the
clock-pin buffers that made the three registers late, and the clocks check failed at 0.531 ns.

Run 021 took the same database through the fix stage of 2b11ed8, with the port step after the clock-pin
buffers and the faster balance (4 minutes, 0.072 and -0.042 ns). The port step again moved no register:
on the new buffers' unrouted nets the three registers read under 0.45 ns, against 0.51 to 0.55 ns after
routing. The run was stopped before sign-off. Commit d75d197 moves port registers more than 0.3 ns late
and repairs hold to 0.25 ns.
