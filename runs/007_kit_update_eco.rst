Kit-update ECO on the signed-off database
=========================================

The ECO starts from the signed-off database (run4_fix3, equal to ``lanes1_fix`` of the clean run in
record 006) and runs on the updated kit that ``make kit_update`` writes. Both tries below ran the
ECO stage by hand through the flow's ``run`` target with 4 threads, then the flow's report and stream
steps and a full ``signoff run signoff/ceq_eco.toml``. The start's parasitics on the updated kit came
from ``make eco_parasitics`` (sign-off's own extraction, 5 minutes).

The update
----------

``build/kit/changes.txt`` lists what ``scripts/kit_update.py`` changed::

    lib/sg13g2_stdcell_slow_1p08V_125C.lib
      from /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      sg13g2_dlygate4sd1_1: dont_use true added
      ...
    setRC.tcl
      capacitance x1.12 on Metal1 to Metal5 and on set_wire_rc, resistance and vias unchanged
    rcx/IHP_rcx_patterns.rules
      coupling (column 2) and ground (column 3) capacitance x1.12 in the OVER, UNDER, DIAGUNDER and
      OVER-UNDER tables of Metal1 to Metal5

Extracted with the copied rules, every one of the 76,390 nets of run4_fix3 carries 1.12000 times the
capacitance of the kit's rules (total 549.351 against 615.273 pF at nominal), with the resistance
unchanged. A first copy started from the kit's own Liberty (revision 0.1.4) rather than the flow
platform's (0.1.3) that sign-off reads. With it the ECO's view of hold at fast on the start database
was -0.016 ns where sign-off reads +0.027 ns, so the copy now starts from the platform's files.

Try 1: a buffer at the clk root
-------------------------------

The first ECO brought ``aclk`` and ``clk`` together by adding a buffer at the ``clk`` root, in the size
that measured closest: ``sg13g2_dlygate4sd3_1``, at -0.040 ns. Sign-off then failed hold across the
clocks and both balance goals::

    FAIL  slack        24 of 30 items passed, 661 s
            fail hold/func/slow_1p08V_125C: -0.22114 ns (at least 0), u_axil_regs.active_threshold[22]$_SDFFE_PN0P_/Q to u_frame_ctrl.copy_threshold[0][22]$_DFFE_PP_/D; 77 of 15738 endpoints miss, by 7.316 ns in all
    FAIL  goals        4 of 6 items passed, 0 s
            fail aclk_balance_slow_ns/min: -0.89208 (at least -0.1)
            fail aclk_balance_fast_ns/min: -0.40983 (at least -0.1)

The new buffer split the root net, and the stage had no parasitics for the new part. Every size tried
measured the gap as if the 0.4 ns of the root wire were gone (``sg13g2_buf_2`` gave 0.547 ns, from
0.108), so the delay cell that looked right put ``clk`` 0.9 ns late once routed. The other 28 checks
passed, DRC and LVS among them.

Try 2: resizing at the roots
----------------------------

The stage now resizes the balance cells and the buffers that the two roots drive, which keeps every
net and its extracted parasitics, and takes the swap that brings the gap closest, one a round. It chose
``clkbuf_0_aclk`` and then ``delaybuf_0_aclk`` as ``sg13g2_buf_8``:

::

    Balance candidates: aclk_balance_029808 aclk_balance_129809 clkbuf_0_aclk clkbuf_0_clk delaybuf_0_aclk delaybuf_13_clk
    Balance cell clkbuf_0_aclk now sg13g2_buf_8, aclk minus clk 0.071 ns
    Balance cell delaybuf_0_aclk now sg13g2_buf_8, aclk minus clk 0.041 ns
    ECO replaced 5909 sg13g2_buf_1 to sg13g2_buf_2
    ECO added 2 sg13g2_dlygate4sd3_1
    ECO added 20 sg13g2_buf_2
    ECO added 8 sg13g2_buf_4
    ECO added 3 sg13g2_buf_8
    ECO added 51 sg13g2_antennanp
    ECO removed 0 cells, routed 7739 nets again

The stage took 75 minutes with 4 threads, most of it in detailed routing of the 7,739 nets and two
rounds of antenna repair. Sign-off passed::

    PASS  frozen       5 of 5 items passed, 470 s
    PASS  slack        30 of 30 items passed, 551 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ceq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==========================================  ==================  ==================  ===============
figure (sign-off)                           signed off, kit     start, updated kit  after the ECO
==========================================  ==================  ==================  ===============
setup, func, slow / typical / fast (ns)     +1.355 / +3.239 /   +0.953 / +3.138 /   +1.180 / +3.092
                                            +4.013              +3.954              / +3.929
hold, func, slow / typical / fast (ns)      +0.107 / +0.074 /   +0.125 / +0.083 /   +0.114 / +0.077
                                            +0.032              +0.027              / +0.053
``aclk`` minus ``clk``, slow / fast (ns)    +0.101 / -0.022     +0.108 / -0.021     +0.058 / -0.051
clock-pin slew at typical (ps)              135                 147                 127
power on the workload, typical (mW)         37.12               --                  37.72
static IR drop, VDD                         0.043%              --                  0.043%
==========================================  ==================  ==================  ===============

The ``aclk`` figures here are sign-off's mean arrivals with the SDC's derates. The own checks on the ECO
database (``make eco_own_checks``, with the updated kit's views):

==========================  ==========================================================================
check                       result
==========================  ==========================================================================
banned cells                PASS, 0 of each (5,909 ``sg13g2_buf_1`` in the start)
changed share               PASS, 0.112%: 84 added (51 of them antenna diodes), 5 resized, 2 moved, 0
                            removed, of 79,379 instances; 5,909 banned cells replaced in place
macros                      PASS, 10 with the same master, place and orientation
scan shift simulation       PASS, 8 chains of 924 flops, 1,888 shift cycles
clock report, slow          PASS, SRAM leads 0.630 to 0.957 ns, ``aclk`` 0.049 ns behind ``clk``
clock report, fast          PASS, ``aclk`` 0.046 ns ahead of ``clk``
hold-buffer area            PASS, 1.39% (1,024 delay cells)
==========================  ==========================================================================

Sign-off's own change figures count differently: 33 cells added (no diodes), 5,914 resized (the 5,909
replacements among them) and 2,023 moved, nearly all of them replaced buffers that legalization moved
to make room for the wider ``sg13g2_buf_2``.

Not checked: the kit's extra DRC rules and density, as for the block. The four-state reset simulation
and the floorplan check read the synthesized netlist and the placed database, which the ECO does not
change, and were not run again on it.
