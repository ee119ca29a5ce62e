Clean sign-off of the frozen design at one commit (66437bf)
===========================================================

The signed-off database of run4_fix3 had been built across two commits and under variant names that
``make`` does not use. This run rebuilds it the way a release does: a fresh clone of commit 66437bf
(the lock copied again, with the outline goal on ``die_area_um2``), an empty ``build/``, and one
``make signoff`` at 8 threads. At that commit ``make signoff`` ran ``make final``, the fix stage into
``lanes1_fix``, ``signoff run signoff/ceq.toml -D variant=lanes1_fix --record`` and the own checks. It
took 160.7 minutes (05:17 to 07:57), of which 100 for the flow and the fix stage.

The run repeats run4 and run4_fix3 exactly. The synthesized netlist and both final netlists
(``lanes1/6_final.v`` and ``lanes1_fix/6_final.v``) equal those of run4 and run4_fix3 line for line,
once the checkout's path in the ``src`` attributes is set aside, and ``runs/signoff.csv`` came out
unchanged.

Verdict
-------

::

    PASS  slack        30 of 30 items passed, 932 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole output is in ``runs/clean_66437bf_signoff.txt``, the worst path of each mode, corner and
check in ``runs/clean_66437bf_paths.txt``, and the picture (cells coloured by unit, drawn by
``make layout_picture``) in ``runs/clean_66437bf_layout.png``. ``signoff/pending`` was empty. The kit's
extra DRC rules were not run (``[decks] extra_rules = false``) and density was not checked, as the
DRC notes say.

========================================  =================================================
figure                                    clean run, lanes1_fix
========================================  =================================================
setup, func, slow / typical / fast        +1.355 / +3.239 / +4.013 ns
setup, shift, slow                        +17.586 ns
hold, func, slow / typical / fast         +0.107 / +0.074 / +0.032 ns
hold, shift, fast                         +0.032 ns
die area (goal at most 7,627,200 um2)     7,627,137 um2
clock-pin slew at typical (limit 150)     135 ps
electrical, DRC, LVS                      19 of 19, 3 of 3, 11 of 11
power on the workload, typical            37.12 mW
static IR drop                            0.043% of VDD
========================================  =================================================

Own checks on the same database
-------------------------------

The own checks ran at the end of ``make signoff`` on ``lanes1_fix/6_final.odb``, and the reset
simulation and floorplan check on the flow's synthesized netlist and placed database.

==========================  ==========================================================================
check                       result
==========================  ==========================================================================
scan shift simulation       PASS, 8 chains of 924 flops, 3 lockup latches, 1,888 shift cycles, 0
                            mismatches
clock report, slow          PASS, SRAM leads 0.624 to 0.952 ns, ``aclk`` 0.096 ns behind ``clk``
clock report, fast          PASS, SRAM leads 0.293 to 0.423 ns, ``aclk`` 0.019 ns ahead of ``clk``
hold-buffer area            PASS, 1.40% (16,689 of 1,189,388 um2, 1,022 sg13g2_dlygate4sd3_1)
four-state reset            PASS
floorplan                   PASS, 0 misses
==========================  ==========================================================================

Insertion delay at slow is 1.891 to 3.003 ns for ``clk`` (mean 2.843) and 2.904 to 2.974 ns for ``aclk``.
Sign-off's own mean arrivals, which carry the SDC's 5% late derate, put ``aclk`` 0.101 ns behind ``clk``
at slow (3.023 against 2.922 ns). The project judges the limit by its clock report, which removes the
derates to give the tree's own latencies. By sign-off's figure the block is 0.7 ps over the limit, and
the ECO's configuration holds it to sign-off's figure instead.

Banned cells of the coming kit update
-------------------------------------

``make banned_by_stage`` (``scripts/eco_checks.py stages``) on the run's flow and fix variants. The
floorplan's buffer removal takes out every synthesis buffer, so the synthesis share is zero.

======================  ===========  =========  ==========  ===========  =======  =====  =====
cell                    1_2_yosys.v  floorplan  placement   clock tree   global   fix    final
                                                repair                   route
======================  ===========  =========  ==========  ===========  =======  =====  =====
sg13g2_buf_1            28,829       0          5,801       2            106      0      5,909
sg13g2_dlygate4sd1_1    9            0          0           0            0        0      0
sg13g2_dlygate4sd2_1    23           0          0           0            0        0      0
sg13g2_mux4_1           0            0          0           0            0        0      0
======================  ===========  =========  ==========  ===========  =======  =====  =====

Of the 5,801 buffers from placement repair, 5,454 came from the repair of long wires and slew
(``place*``), 145 and 118 buffer the input and output ports, and the rest split fanout. The clock
tree added two as dummy loads. Hold repair used only ``sg13g2_dlygate4sd3_1``, which stays allowed.

Margins ahead of the kit update
-------------------------------

Hold at fast is +0.032 ns and the ``aclk`` balance 0.096 ns against 0.1. To see what the update does
before any change, the same database was timed by sign-off with the updated kit's Liberty and
extraction rules (``signoff run signoff/ceq_eco.toml -D variant=run4_fix3 --only slack,clocks``):

======================================  ==============  ===================
figure (sign-off)                       kit as signed   updated kit
======================================  ==============  ===================
setup, func, slow                       +1.355 ns       +0.953 ns
hold, func, fast                        +0.032 ns       +0.027 ns
``aclk`` minus ``clk`` mean, slow       0.101 ns        0.108 ns
clock-pin slew at typical               135 ps          147 ps
======================================  ==============  ===================

The 12% of extra wire capacitance costs 0.40 ns of setup at slow and 5 ps of hold at fast, and delays
the ``aclk`` tree a little more than the ``clk`` tree, so the balance moves past its limit and the clock
slew comes within 3 ps of its own. The lost delay cells cost nothing, since hold repair never used
them, but the 5,909 ``sg13g2_buf_1`` must go: as ``sg13g2_buf_2`` they are faster, and in the ECO's own
view (updated Liberty and sign-off's SPEF, which reads +0.027 ns before any change, as sign-off does) hold
at fast fell to -0.006 ns on one endpoint once they were replaced. The ECO therefore has to rebalance the
clocks and repair hold, and keep the clock slew in check.

Release run
-----------

``signoff run signoff/ceq.toml --release`` on this design runs in the clean run of the release commit,
whose record follows.
