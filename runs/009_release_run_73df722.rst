Release run from a clean checkout of 73df722
============================================

A fresh clone of commit 73df722 with ``build/`` linked to an empty folder ran ``make signoff`` at 8
threads, starting at 12:59. For the first 43 minutes a dry run of ``.ci/run`` from another clone of the
same commit ran beside it. This is release 1.0.

make signoff
------------

``make design`` (the flow to GDS and the scripted fix stage) took 146 minutes, from 12:59 to 15:25.
``make eco`` (the updated kit, the start's parasitics on it, the ECO stage, the flow's report and stream
steps one after the other) took 84 minutes, from 15:25 to 16:49, beside the block's sign-off. Neither
stopped, and ``make signoff``'s log has no make error.

Both levels signed off (``runs/release_73df722_block_signoff.txt`` and
``runs/release_73df722_eco_signoff.txt``)::

    SIGNOFF PASS ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ceq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both ``--record`` runs wrote their figures to ``runs/signoff.csv``, and the file came out byte for byte
as committed: every recorded figure of both levels equals those of the clean run of 66437bf (record
006), of try 2 of the ECO (record 007) and of the build of 097306c (record 008).

==============================  =====================  ======================
figure (sign-off)               ``ceq``                ``ceq_eco``, updated kit
==============================  =====================  ======================
setup, func, slow               +1.355 ns              +1.180 ns
setup, func, typ / fast         +3.239 / +4.013 ns     +3.092 / +3.929 ns
setup, shift, slow              +17.586 ns             +17.622 ns
hold, func, slow / typ / fast   +0.107 / +0.074 /      +0.114 / +0.077 /
                                +0.032 ns              +0.053 ns
hold, shift, fast               +0.032 ns              +0.053 ns
``aclk`` minus ``clk``, slow    0.101 ns (derated)     0.058 ns (goal, 0.1)
``aclk`` minus ``clk``, fast    -0.022 ns              -0.051 ns (goal, 0.1)
power, workload, typical        37.12 mW               37.72 mW
static IR drop                  0.043%                 0.043%
cell area                       1,205,946 um2          1,217,314 um2
placed cells                    79,369                 79,453
wire length, vias               3,720,994 um, 470,090  3,728,435 um, 471,208
DRC, LVS                        3 of 3, 11 of 11       3 of 3, 11 of 11
==============================  =====================  ======================

The block's ``aclk`` figures are sign-off's derated mean clock arrivals (3.023 against 2.922 ns at slow,
1.232 against 1.254 ns at fast); the block's configuration has no goal on them.

Own checks, in the same ``make signoff``:

- block: scan PASS (8 chains of 924 flops, 3 lockup latches, 1,888 shift cycles, 0 mismatches); clock
  report PASS (``aclk`` mean latency 0.096 ns behind ``clk`` at slow and 0.019 ns ahead at fast; SRAM
  leads 0.624 to 0.952 ns at slow); hold-buffer area PASS at 1.40%; four-state reset PASS; floorplan
  check 0 misses.
- ECO, with the updated kit's views: no banned instance (0 of each of the four cells; 5,909
  ``sg13g2_buf_1`` in the start, replaced in place); 89 of 79,379 instances changed (84 added, 5
  resized, 2 moved), 0.112% against the limit of 5%; the ten macros with the same master, place and
  orientation; scan PASS as above; clock report PASS (SRAM leads 0.630 to 0.957 ns at slow and 0.296
  to 0.422 ns at fast, ``aclk`` 0.049 ns behind ``clk`` at slow and 0.046 ns ahead at fast); hold-buffer area PASS at 1.39%
  (1,024 ``sg13g2_dlygate4sd3_1``, 16,722 um2 of 1,200,478 um2).

make release, run as its parts
------------------------------

``make release`` runs ``release_block`` and ``release_eco``, then ``make views eco_views``. To end
within the session, its parts were run as their own make targets in the same build as soon as their
inputs stood, rather than after the whole of ``make signoff``: ``make release_block`` from 16:30 (beside
the ECO's branch, after the block's sign-off and before its own checks ended, since these read no
sign-off output), ``make views`` at 17:34, and, once the ECO's sign-off had ended, ``make eco_views`` at
17:50 and ``make release_eco`` with 11 threads from 17:53.

``runs/release_73df722_block_release.txt`` and ``runs/release_73df722_eco_release.txt``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceq_eco: 31 passed; not applicable: rebuilt, levels, faults

The views of both databases built: GDS, the LEF abstract, the Verilog netlist with and without
supplies, Liberty models and SPEF at the three corners, the SDC of both modes and the pin order, each
model in an openroad session of its own (block: 20 s for the abstract, 55 to 61 s a corner; ECO: 16 s,
49 to 66 s a corner).

What was not run
----------------

As in every earlier sign-off of this block, the kit's extra DRC rules were left out (``[decks]
extra_rules = false``, as at a release of over 10,000 cells) and density was not checked. The ``rtl``
check rested 628 of 25,453 compare points on random cycles in each of the four runs (475 in the block's
earlier runs, on a less loaded machine). The IR drop is fed at the TopMetal1 block pins, not at the
chip's bumps.
