Release run from a clean checkout of 4954629 (release 1.2)
==========================================================

Run 029. A fresh clone of commit 4954629, with its ``build/`` folder empty, ran ``make signoff`` with
the Makefile's settings (``FLOW_CORES`` 6, ``SIGNOFF_CORES`` 8) from 05:06 to 07:54 on 2026-12-24, and
then ``make release`` in the same build. This is release 1.2 (tag ``v1.2``). Commits after 4954629
change only documents other than doc/plan.rst, run records, ``runs/signoff.csv`` and the layout picture,
none of which the build or sign-off reads.

make signoff
------------

=========================================  ==============  ===============================================
step                                       ended           result
=========================================  ==============  ===============================================
``make final`` (the flow to GDS)           06:09           ``lanes1``
``make fix`` (first fix round)             06:59           ``lanes1_fix``
sign-off's extraction of ``lanes1_fix``    07:02           ``build/signoff_fix_again/parasitics``
``make fix`` on that extraction            07:21           ``lanes1_fix_fix``
``signoff run --record`` and own checks    07:54           SIGNOFF PASS, own checks PASS, exit status 0
=========================================  ==============  ===============================================

The first fix round added 1,210 hold delay cells, 42 buffers (the clock buffers beside the early SRAM
pins among them) and 77 antenna diodes. After its repair rounds one antenna fault stayed, at
``hold26409``; the stage moved that cell 190.6 um next to its driver
(``u_lane_0.weight_ram_data[45]``) with its diodes, routed its two nets again, and the next repair
rounds found no fault. The second round, timed with sign-off's extraction of the first, added 95 delay
cells, 10 buffers and 9 diodes, and ended with no antenna fault.

Sign-off's lines are in ``runs/release_4954629_block_signoff.txt``::

    PASS  antenna      1 of 1 items passed, 112 s
    PASS  slack        30 of 30 items passed, 615 s
    PASS  drc          3 of 3 items passed, 1668 s
    figures: bench_frame_cycles=37904 synth_cells=1.0383e+05 die_area_um2=7.3174e+06 core_area_um2=7.1156e+06
             cell_area_um2=1.0366e+06 wire_length_um=3.3797e+06 power_mw=26.229 period_ns=11.111
             setup_slack_ns=0.030436 hold_slack_ns=0.14589 timed_endpoints=25162 exceptions=7
             excepted_endpoints=10 max_delays_ns=5 aclk_balance_slow_ns=0.01077 aclk_balance_fast_ns=-0.045455
    SIGNOFF PASS ceq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, because the locked limits are compared only where the lock
folder stands beside the checkout. In the working checkout, whose build and sign-off files were those of
4954629, ``signoff run signoff/ceq.toml --only lock`` passed 3 of 3 items. The run wrote 16 figures of
``ceq`` to ``runs/signoff.csv``, the same to the last digit as the committed file, which ``git status``
showed unchanged in the clone.

Own checks in the same ``make signoff``, on ``lanes1_fix_fix``:

- scan: 8 chains of 746 and 747 flops, 5,972 flops, 4 lockup latches, 1,534 shift cycles, 0
  mismatches;
- clock report at slow and fast: SRAM leads 0.624 to 0.916 ns at slow (0.286 to 0.382 ns at fast),
  ``aclk`` mean latency 0.063 ns behind ``clk`` at slow and 0.068 ns ahead at fast, largest clock fanout
  8, with antenna diodes 8;
- hold-buffer area 3.54% (2,212 delay cells, 36,121 um2);
- four-state reset PASS;
- floorplan: 0 misses;
- banned cells: none of the four.

Mutants in this draw: 29 of 30 and 17 of 20 caught; 17, 92, 95 and 100 survive, as the verification
document describes. The ``rtl`` check rests 389 of 21,005 compare points on 20,000 random cycles. The
kit's extra DRC rules and density were not run (``[decks] extra_rules = false``).

Repeatability
-------------

At six threads every step repeated the earlier runs of the same inputs. The flow's 16 metrics files
from synthesis to ``6_report`` are byte for byte those of run 026 (a clone of 2744cc3, whose flow inputs
match 4954629's but for the fix stage). The logs of both fix rounds, but for run times, and their
``6_final.odb`` files are those of run 028 (the fix rounds of 96100e9 on run 026's database).
Sign-off's SPEF of the first round, below its date line, is the same at 8 threads as run 028's at 14,
and the sign-off figures, the own checks and the layout picture (``runs/release_4954629_layout.png``)
are those of run 028.

make release
------------

``make release`` ran in the same build after ``make signoff`` had ended, from 07:54 to 08:24. Its
sign-off under ``--release`` (``-j 8``, ``runs/release_4954629_block_release.txt``) passed with the same
figures and compared them with those that run 029 had recorded::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make views`` then built the hand-off views into ``build/views/ceq/``: the abstract (3023.48 x 2420.18
um, 285 signal pins, 39 TopMetal1 straps each of VDD and VSS) in 10.0 s, the Liberty models at the
three corners in sessions of their own (25.0, 26.2 and 30.7 s; each 285 pins, 147 setup and 145 hold
checks and 120 clock-to-output arcs), the read-back check, the netlists, the pin order, and copies of the
GDS, both SDC files and the three SPEF files. It ended with exit status 0. doc/integration.rst, "Hand-off
views", gives these views' figures.
