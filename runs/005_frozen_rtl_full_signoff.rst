Routed runs from the frozen RTL and their full sign-off (run3, run4)
====================================================================

Both runs start from the frozen RTL (commit 6c93e28 and later, with no RTL change since) and use 8
threads. Figures below are quoted from the logs and reports named with them.

run3: register names, and the rtl check on the placed database
--------------------------------------------------------------

Sign-off's ``rtl`` check of run1 could not pair 344 of 7,274 registers. Synthesis merged the words of
small register arrays into one wide word (Yosys ``memory_share``), so that the netlist named
``u_band.imag_part[0][79]`` where the RTL reading has ``u_band.imag_part[2][25]``. The flow now maps
every register array word by word before synthesis (``flow/synth_canonicalize.tcl``, run as the flow's
``SYNTH_CANONICALIZE_TCL``). That costs 1.4% of standard-cell area at the floorplan (4,069,197 against
4,055,233 um2 of design area with the macros).

A trial of the ``rtl`` check on run3's placed database (``signoff run ... --only rtl`` with the placed
database standing in for the final one) then found 1 register and 33 response RAM inputs differing,
all from ``u_hdr_corr.tap_ram``. The netlist had three flops for this 2-bit register. Synthesis run by
hand to the same point printed::

    Found FSM state register ceq_top.u_hdr_corr.tap_ram.
    Recoding FSM `$fsm$\u_hdr_corr.tap_ram$82820' from module `\ceq_top' using `auto' encoding:

so synthesis now runs with ``-nofsm``. No other register was taken for an FSM.

run3 went on to the end of the flow (72 minutes). The flow's final report gave setup +1.00 ns at slow,
five response RAM inputs over their 0.595 ns slew limit (0.61 to 0.69 ns) and 59 hold misses. Its fix
stage routed but stopped in the change report after fill, with a Tcl lookup error on a fill cell's name
and no database written. The stage now writes the database first and guards each lookup of that report.
run3 was not signed off.

run4: ``make final`` and ``make fix`` from commit 77645b3
----------------------------------------------------------

=====================================  ================================================================
figure                                 run4 (flow reports)
=====================================  ================================================================
synthesis                              118,359 cells, 60,895 of them ABC buffers that the floorplan
                                       removes: 57,464 logic cells
utilization after placement            57.0% (``make check_floorplan``, 0 misses)
SRAM clock leads after the tree        0.49 to 0.64 ns at slow; response RAM 2 left at -0.087 ns
flow's final report                    setup +1.21 ns at slow, 0 slew misses, 3 fanout misses, 21 hold
                                       misses, 0 routing violations
make final                             73.5 minutes
=====================================  ================================================================

The fix stage (``make fix``, 24.7 minutes) started from setup +1.206 ns at slow and hold -0.057 ns at
fast on 21 endpoints, and after its edits estimated setup +1.206 ns and hold +0.030 ns at fast, +0.064
at slow, with no slew or capacitance miss. It added 96 delay cells, 18 sg13g2_buf_2 from slew repair,
9 sg13g2_buf_4 beside SRAM inputs, 4 sg13g2_buf_8 beside clock pins, 55 antenna diodes, resized 4
cells and routed 266 nets again. The ``aclk`` balance stayed at 0.104 ns: no size on the delay-cell
ladder came closer.

Full sign-off of run4_fix
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ceq.toml -D variant=run4_fix -j 12 --record`` ran every check in 38 minutes. All
passed but ``electrical``: three cell inputs on one net at slow, in both modes::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst _220990_/B 2.57 ns (at most 2.507), place24094/A 2.568 ns (at most 2.507)

The net is driven by a sg13g2_nand3_1 with 0.166 pF of extracted load. ``repair_design`` in the fix
stage reported it among 15 slew misses against its margin that it left, since it does not rebuffer a
net that keeps extracted parasitics. The other failures of that run were the pending rows of run1,
under which nothing failed any more (setup, hold, clock slew, rtl, record). Figures: setup +1.354 ns
at slow, hold +0.034 ns at fast, power 37.12 mW, 30,773 timed endpoints.

run4_fix2: the fix stage with slow-net buffers, commit 8eff7e4
---------------------------------------------------------------

The fix stage now puts a sg13g2_buf_4 after the driver of each net with a cell input over 1.75 ns at
slow (70% of the limit). ``make fix FLOW_VARIANT=run4 FIX_VARIANT=run4_fix2`` ran it on run4's routed
database in 25 minutes: 2 such nets, 11 sg13g2_buf_4 in all, 58 antenna diodes, 270 nets routed again,
and the same timing estimate as run4_fix.

``signoff run signoff/ceq.toml -D variant=run4_fix2 -j 12 --record`` ran every check in 35 minutes and
ended ``SIGNOFF PASS ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Its
output is in ``run4_fix2_signoff.txt`` beside this record:

====================================  =====================================================
figure                                run4_fix2
====================================  =====================================================
setup WNS                             +1.351 ns at slow (func); shift +17.575 ns
hold WNS                              +0.034 ns at fast, both modes; +0.074 typical, +0.108 slow
electrical                            19 of 19 items (run4_fix: 3 slew misses)
power on the workload                 37.12 mW at typical (clock 17.09 mW, macros 1.13 mW)
static IR drop                        0.043% on VDD, 0.042% on VSS, fed at the TopMetal1 pins
cell area / wire length               1,205,960 um2 / 3,721,240 um
rtl                                   7 of 7 items; 475 of 25,453 points on 20,000 random cycles
DRC / LVS                             3 of 3 / 11 of 11; the kit's extra rules not run
                                      (``extra_rules = false``), density not checked
====================================  =====================================================

Own checks of run4_fix2
~~~~~~~~~~~~~~~~~~~~~~~

Run on run4_fix2 (run4's synthesized netlist for the reset simulation, run4's placed database for the
floorplan check):

=============================  ==============================================================
check                          result
=============================  ==============================================================
scan (``make scan_sim``)       PASS: 8 chains of 924 flops, 3 lockup latches, 1,888 shift
                               cycles with 0 mismatches
hold area                      PASS: 1.40% (16,689 um2 of 1,189,359 um2), limit 10%
reset four-state simulation    PASS
floorplan                      PASS: 57.0% placed, aspect 1.251, 0 misses
clock report                   FAIL at slow: response RAM 1 and 2 clocks 0.383 and 0.209 ns
                               before the registers' mean (0.5 to 1.0 specified); aclk mean
                               0.108 ns behind clk (limit 0.1). PASS at fast.
=============================  ==============================================================

Clock insertion at slow: ``clk`` 7,120 sinks, 1.890 to 3.002 ns, mean 2.843; ``aclk`` 282 sinks, 2.916
to 2.987 ns. The other eight SRAM clocks lead by 0.62 to 0.95 ns. After routing the leads moved by -0.18
to +0.31 ns from the tree stage's estimate, so a target alone cannot place all ten; the tree stage also
left response RAM 2 on the last net it tried (-0.087 ns) where an earlier try had measured 0.733 ns.

run4_fix3: SRAM clocks moved up the tree, commit 108afd1
--------------------------------------------------------

The fix stage now moves the input of an SRAM clock buffer whose lead at slow is under 0.5 ns up the
clock tree, one net at a time and up to four, and stands the buffer beside the cell that the new net
drives; the measured lead nearest 0.75 ns is kept. ``make fix FLOW_VARIANT=run4 FIX_VARIANT=run4_fix3``
(26 minutes) moved response RAM 1 from 0.383 to an estimated 0.728 ns (three nets up) and response RAM 2
from 0.210 to 0.680 ns (four nets up), and routed 276 nets again; its other edits and its timing
estimate were those of run4_fix2. This variant is the design that ``make`` (target ``design``) builds at
commit 108afd1, there named ``lanes1_fix``.

``signoff run signoff/ceq.toml -D variant=run4_fix3 -j 12 --record``, with ``signoff/pending`` empty,
ran every check in 41 minutes and ended ``SIGNOFF PASS ceq: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. Its output is in ``run4_fix3_signoff.txt`` and its figures in ``signoff.csv``:

====================================  =====================================================
figure                                run4_fix3
====================================  =====================================================
setup WNS                             +1.355 ns at slow (func); shift +17.586 ns
hold WNS                              +0.032 ns at fast, both modes; +0.074 typical, +0.107 slow
electrical                            19 of 19 items
power on the workload                 37.12 mW at typical
static IR drop                        0.043% on VDD, 0.042% on VSS, fed at the TopMetal1 pins
cell area / wire length               1,205,900 um2 / 3,721,000 um
rtl                                   7 of 7 items; 475 of 25,453 points on 20,000 random cycles
DRC / LVS                             3 of 3 / 11 of 11; the kit's extra rules not run, density not
                                      checked
====================================  =====================================================

Own checks of run4_fix3: scan PASS (8 chains of 924 flops, 3 lockup latches, 0 mismatches), hold area
PASS (1.40%), clock report PASS at slow and fast. At slow the SRAM clocks lead the registers' mean by
0.624 to 0.952 ns (response RAM 1 0.679, RAM 2 0.712), the ``aclk`` mean is 0.096 ns behind ``clk``'s
(the rerouted clock nets moved it from 0.108), and insertion is 1.891 to 3.003 ns for ``clk`` (mean
2.843) and 2.904 to 2.974 ns for ``aclk``. The reset simulation and the floorplan check read run4's
synthesized netlist and placed database, which the fix stage does not change, and pass.

Worst paths of each mode and corner are in ``run4_fix3_paths.txt`` beside this record, cut by
``scripts/path_excerpts.py`` from the run's timing reports.
