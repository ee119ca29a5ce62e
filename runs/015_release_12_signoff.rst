Release 1.2 towards sign-off: fix-stage margin and the release candidate
========================================================================

Run 022
-------

Run 022 took run 019's routed database (``make design`` from a fresh clone of 5372702, 6 threads)
through the fix stage of commit d75d197: hold repaired to 0.25 ns, port registers more than 0.3 ns late
moved up the tree after the clock-pin buffers, and the ``aclk`` balance judged at slow and fast. The
stage moved 35 of 319 port registers, brought ``aclk`` to 0.072 and -0.042 ns in 4 minutes, and inserted
6,028 hold buffers. Sign-off, run with the pending list of that commit::

    figures: ... cell_area_um2=1.1063e+06 wire_length_um=3.4919e+06 power_mw=26.687 period_ns=11.111
             setup_slack_ns=0.17037 hold_slack_ns=0.067797 ... aclk_balance_slow_ns=0.026967
             aclk_balance_fast_ns=-0.033269
    SIGNOFF FAIL ceq (not signed off): 25 passed; failed: slack, clocks, goals

where every failed item was a pending row with nothing failing under it any more ("nothing fails under
the pending row ...: remove the row"), so the pending list was emptied (commit d674174). The own checks
passed but one: scan, the clock report (``aclk`` 0.077 ns at slow and -0.056 ns at fast, SRAM leads 0.531
to 0.854 ns at slow) and the floorplan passed, and

::

    HOLD-AREA FAIL 10.20 % of standard-cell area is hold repair, limit 10 %

The margin of 0.25 ns had bought the last 0.014 ns of the DFT input with about 90,000 um2 of hold buffers,
and 0.8 mW of the power (26.69 against 25.92 mW in run 020). The fix stage now repairs to 0.16 ns
(commit 4a782ca), between run 020's 0.12 ns (2.00% of area, the DFT input 0.014 ns short) and 0.25.
