Release run from a clean checkout of 097306c
============================================

A fresh clone of commit 097306c with an empty ``build/`` ran ``make signoff`` and then ``make release``
at 8 threads, starting at 07:54.

make signoff
------------

``make design`` took 91 minutes and gave the same netlists as run4_fix3 and the clean run of 66437bf
(``lanes1_fix/6_final.v`` equal line for line). The block's branch then passed::

    SIGNOFF PASS ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with every own check passing on the same database: scan PASS, clock report PASS (``aclk`` 0.096 ns
behind ``clk`` at slow, 0.019 ns ahead at fast), hold-buffer area PASS at 1.40%, four-state reset PASS
and the floorplan check with 0 misses.

The ECO's branch built ``lanes1_eco`` exactly as try 2 of record 007 did up to routing (the same two
balance swaps, 0.041 ns, the same 7,739 nets routed again), but stopped in the flow's stream step::

    ERROR: RuntimeError: Unable to open file: .../lanes1_eco//6_final.def (errno=2) in Layout.read
    make[3]: *** [Makefile:681: do-gds-merged] Error 1

``make signoff`` runs the two branches with ``-j 2``, and that reached the flow's own make, which ran
``do-6_report`` and ``do-gds`` at once, so the stream step looked for the DEF before the report step had
written it. The ECO's sign-off did not start, and ``make signoff`` ended with exit 2. Commit 5197f3e
runs the two steps one after the other. ``make release`` then started on a missing ECO database and was
stopped by hand.

Completed by hand in the same build
-----------------------------------

To have the figures, the rest was run by hand in the clone's build: the ECO's stream step (the flow's
``do-gds`` for ``lanes1_eco``), ``signoff run signoff/ceq_eco.toml -D variant=lanes1_eco -D
start=lanes1_fix --record`` and ``make eco_own_checks``, and beside them ``signoff run signoff/ceq.toml
-D variant=lanes1_fix --release``, each with 7 threads.

Both ended in SIGNOFF PASS (``runs/release_097306c_block_release.txt`` and
``runs/release_097306c_eco_signoff.txt``)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       5 of 5 items passed
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ceq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The block's ``--release`` run compared its figures with the record of the same build and found all 16
within 2%. The ECO database of this build, routed with 8 threads, gave every sign-off figure of try 2 in
record 007 (4 threads) to the last digit: setup +1.180 ns, hold +0.053 ns, ``aclk`` minus ``clk`` 0.058
and -0.051 ns, clock slew 127 ps, 9,089 nets rerouted, 471,208 vias. Its own checks passed: no banned
cell, 0.112% changed, the ten macros in place, scan flushed, clock report (SRAM leads 0.630 to 0.957 ns,
``aclk`` 0.049 ns behind ``clk`` at slow) and hold buffers at 1.39%.

The ECO's ``--release`` run and ``make views eco_views`` were not run in this build.

This is not the release: the ECO's part did not come from ``make signoff`` at one commit, so release
1.0 is not made.
