Power breakdown, gated RTL and the first gated clock trees (release 1.2)
=========================================================================

Release 1.1's power was broken down before any RTL changed. Its routed block was rebuilt by ``make design``
in a fresh clone of 70bf2ff, and sign-off's ``power`` check alone (``--only power``, into a folder of its
own) gave 35.092 mW, as in its release run. ``make power_tables POWER_RELEASE=v1.1`` with that run's
``power/instances.tsv`` and routed netlist matched all 63,610 netlist cells to the report and printed the
tables of the plan (doc/plan.rst, "Power recovery for release 1.2"): 15.363 mW of clock tree, 12.368 mW
of registers, 5.395 mW of logic and 1.957 mW of SRAMs, with frame control and the output clocked in
every cycle while they load in fewer than one in ten.

Gated RTL
---------

The RTL of commit 98501a4 adds 42 clock gates. On the workload it halves the clocked register
bit-cycles (``make power_tables`` on the working tree of that commit):

=================  ===========================  ===========================
unit               clocked bit-cycles, 1.1      clocked bit-cycles, 98501a4
=================  ===========================  ===========================
lane                                     1,510                        1,045
band builder                               157                          157
header correlator                           78                           78
interpolator                                37                           37
register file                               52                           52
frame control                              822                          149
output                                     463                           23
total                                    3,119                        1,541
=================  ===========================  ===========================

Sign-off's function checks on the gated RTL before its last lane change (``--only
lock,design,bench,coverage,mutants``, into ``build/so_func12``)::

    PASS  bench        16 of 16 items passed, 36 s
    PASS  mutants      2 of 2 items passed, 228 s
            note: survivor 92 (control): rtl/ceq_interp.sv:205: u_interp.compare_valid stuck at 1 ...
    figures: bench_frame_cycles=37904

with all mutants and 95% of the control mutants caught. At 98501a4 itself ``--only design,bench`` passed
(frame_cycles 37,904), and ``make bench_internal``, ``make bench_gates_bad`` (42 of 42 gates held open
refused), ``make bench_internal_bad`` (seven mutants refused, after mutant 98 followed the lane's new
gate lines), ``make bench_lanes2`` and ``make band_check`` passed.

Two levels of gating
--------------------

The first gated RTL put the lane's group gates behind the lane's unit gate. Its tree (``make cts`` on a
copy of that working tree, run 017) needed 112 delay buffers to balance the second level of gating
against the rest::

    [INFO CTS-0036]  inserted 112 delay buffers
    Clock latency at slow: clk 4.581 ns, aclk 4.548 ns

The clk registers' mean latency at slow rose to 4.580 ns (2.880 ns in release 1.1 after routing), and
the clock report failed at fast with ``aclk`` 0.359 ns early. The tree builder's other settings do not
help: ``-delay_buffer_derate 0`` still inserted the same 112 buffers, and ``-no_insertion_delay`` left
out the balancing with a skew of 3.33 ns at slow. The lane's group gates now take ``clk`` with the lane's
own enable ANDed into theirs, which passes exactly the same edges with one level of gating.

Tree of 98501a4
---------------

``make signoff`` from a fresh clone of 98501a4 (run 018) gave at the tree 81 delay buffers and a mean clk
latency of 3.928 ns at slow. The clock report on its ``4_cts.odb``::

    slow   clk     5666    3.269    3.928    4.310    1.041
    slow     aclk mean latency minus clk mean latency -0.048
    fast     aclk mean latency minus clk mean latency -0.337
    CLOCK-REPORT FAIL fast: aclk mean latency -0.337 ns from clk's, limit 0.1

and five SRAM leads of 0.477 to 0.494 ns at slow, just under the window, which the fix stage raises after
routing. ``make clock_power`` on the same database, with the gates' workload shares from ``make
power_duty``::

    CLOCK-POWER every gate open: clock network 37.40 mW (internal 24.50, switching 12.90)
    CLOCK-POWER gates at workload duty: clock network 13.20 mW (internal 8.63, switching 4.59)

against 17.50 mW for release 1.1's tree with its five gates, so the tree with the new gates takes 25%
less clock power before routing.

The ``aclk`` root was balanced at slow with two delay cells and four buffers for a gap of 2.14 ns
(1.792 to 3.877 ns), and the delay cells slow down more from fast to slow than the clock tree's buffers,
so ``aclk`` came 0.337 ns early at fast. The
balance now uses buffers only (commit 5372702, run 019).
