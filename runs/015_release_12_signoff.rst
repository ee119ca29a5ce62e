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

Run 023, release candidate
--------------------------

``make design`` ran in a fresh clone of d75d197 at 6 threads to the routed block (``lanes1``, the same
database as run 019: the tree stage's ``aclk`` balance and the fix stage's swaps came out identical). The
checkout then moved to 4a782ca, whose changes from d75d197 are the hold margin of 0.16 ns, the empty
pending list and documents, and ``make fix`` and ``make signoff_block`` ran there at 8 threads. The fix
stage moved 35 port registers and inserted 1,141 hold buffers. Sign-off's lines are in
``runs/release_4a782ca_block_signoff.txt``::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        9 of 9 items passed
    figures: ... cell_area_um2=1.0264e+06 wire_length_um=3.4014e+06 power_mw=26.001 period_ns=11.111
             setup_slack_ns=0.16486 hold_slack_ns=0.017394 ... aclk_balance_slow_ns=0.024042
             aclk_balance_fast_ns=-0.032039
    SIGNOFF PASS ceq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every own check passed: scan (8 chains, 5,938 flops, 4 lockup latches, 1,526 shift cycles), the clock
report (SRAM leads 0.531 to 0.852 ns at slow, ``aclk`` 0.074 ns at slow and -0.055 ns at fast, largest
clock fanout 8), hold buffers 3.11%, four-state reset, floorplan (0 misses) and banned cells (none).

Power by unit, release 1.1 (rebuilt 70bf2ff) against this run, from ``make power_tables`` on each run's
``power/instances.tsv``:

=================  ===========  ===========
unit, mW           release 1.1  release 1.2
=================  ===========  ===========
lane                    18.619       16.781
band builder             2.090        1.932
header correlator        1.111        1.126
interpolator             0.434        0.468
register file            0.513        0.500
frame control            6.040        1.862
output                   3.650        0.684
shared clock tree        2.634        2.650
total                   35.092       26.001
clock tree              15.363       11.288
clock gates              0.009        0.078
registers               12.368        7.473
logic                    5.395        5.562
SRAMs                    1.957        1.601
=================  ===========  ===========

The block draws 25.9% less power than release 1.1 on the same workload, within the 28.0 mW goal. Cells at
synthesis rose from 47,902 to 48,996 (42 clock gates and their enables), while sharing brought the tie
cells from 7,268 to 1,382. The layout picture is ``runs/release_4a782ca_layout.png``.

Not run: this is not one ``make signoff`` from a fresh clone of 4a782ca, since the design stage ran at
d75d197 and only the fix stage and sign-off at 4a782ca. ``make release_block`` (``--release``) on the same database ended in
``SIGNOFF PASS ceq: 29 passed`` (``runs/release_4a782ca_block_release.txt``); ``make views`` after it had not
ended when this record was written. The kit's extra DRC
rules and density were not run.
