Release 1.2 with the header, pairing and sequence repairs
=========================================================

Four defects were found at the ports of ``ceq_top`` at e0c495c, and the RTL was mended at 191fc7a:

- The correlator used the m-sequence of x^8+x^4+x^3+x^2+1, which is not the PN255 of the PN420 header in
  GB 20600-2006. On a header carrying the standard's sequence its largest mean tap was -6,500 where a
  path gives 25,500. The chips now follow ``s[n] = s[n-1] ^ s[n-5] ^ s[n-6] ^ s[n-8]``.
- A mean response paired with the latest waiting body, which after a turnaround of about 74,700 cycles
  or more, or after a malformed body, was the next frame's body.
- A response held at its first word during the passes answered a tap block sent while it waited.
- A head lost with its ``sync_sof`` did not break the head sequence.

The correlator now marks a body boundary at every head start, the interpolator passes the number of head
starts behind each tap block's second head, and the frame controller pairs the response with the waiting
body that many body blocks back. Each input queue word carries the count of tap blocks done when it
arrived. The directed runs of ``make bench_defects`` fail on e0c495c and pass on 191fc7a in both lane
builds (doc/verification.rst).

Run 024
-------

``make design`` ran in a fresh clone of 191fc7a at 6 threads (15:36 to 18:45). The fix stage estimated
setup at +0.167 ns at slow. The checkout then moved to 627cace (testbench and documents only) for
``make signoff_block``, which failed two checks::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.22912 ns (at least 0), u_lane_0.stage[10]$_SDFF_PN0_/Q
                  to u_lane_0.level_state[25]$_DFF_P_/D; 3 of 12941 endpoints miss
    FAIL  clocks  slew/func/typ_1p20V_25C: 215.05 ps (at most 150), u_symbol_skid.skid_valid$_SDFFE_PP0P_/CLK

The setup path passes a hold buffer (``hold27946``, 0.68 ns) that the fix stage had timed with estimated
wires. The two output skid registers had been moved up the tree by the port step, onto a long branch.
The fix stage was then run again on the fixed database, with that sign-off run's parasitics (the step
that ``make fix_again`` now makes, commit 8c81253): two clock buffers beside the steep pins, 95 delay
cells, one port register moved, setup estimated at +0.186 ns. Sign-off of that variant, ``lanes1_fix_fix``,
at 8c81253 with 12 threads (``runs/release_8c81253_block_signoff.txt``)::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    figures: ... synth_cells=1.0383e+05 cell_area_um2=1.0357e+06 wire_length_um=3.3786e+06 power_mw=26.146
             setup_slack_ns=0.051741 hold_slack_ns=0.13706 ... aclk_balance_slow_ns=0.010317
             aclk_balance_fast_ns=-0.045591
    SIGNOFF PASS ceq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks on the same database: scan passed (8 chains, 5,972 flops, 4 lockup latches, 1,534 shift
cycles), hold buffers 3.50%, four-state reset, floorplan (0 misses) and banned cells (none) passed. The
clock report failed at slow::

    CLOCK-REPORT FAIL slow: u_lane_0.g_bank[0].u_rx_a.u_macro clock pin 1.297 ns early, outside 0.5 to 1.0
    CLOCK-REPORT FAIL slow: u_lane_0.g_bank[1].u_rx_a.u_macro clock pin 1.235 ns early, outside 0.5 to 1.0
    CLOCK-REPORT FAIL slow: u_lane_0.g_bank[1].u_rx_b.u_macro clock pin 1.064 ns early, outside 0.5 to 1.0
    CLOCK-REPORT FAIL slow: u_lane_0.g_bank[1].u_weight.u_macro clock pin 1.156 ns early, outside 0.5 to 1.0

The lane's registers sit behind its clock gate on a tree of up to 14 buffer levels, so their mean arrival
is late, and the fix stage only moved SRAM clocks that were late. From f13f27f it adds clock buffers in
series beside an early SRAM's pin.

======================  ================  ================  ================
figure                  run 023 (4a782ca)  run 024, round 1  run 024, round 2
======================  ================  ================  ================
setup at slow (ns)      +0.165            -0.229            +0.052
hold, worst (ns)        +0.017            --                +0.137
``aclk`` balance (ns)   0.024 / -0.032    --                0.010 / -0.046
clock slew at typ (ps)  under 150         215               under 150
power (mW)              26.001            --                26.146
cell area (um2)         1,026,350         --                1,035,700
wire length (um)        3,401,400         --                3,378,600
cells at synthesis      48,996            49,553            49,553
hold buffers (%)        3.11              --                3.50
SRAM leads at slow      0.531 to 0.852    --                0.624 to 1.297
======================  ================  ================  ================

Cells at synthesis are sign-off's count with buffers and ties aside. Power by unit, from ``make
power_tables`` on the run's ``power/instances.tsv`` (workload, typical corner):

=================  ===========  ===========  ===========
unit, mW           release 1.1  run 023      run 024
=================  ===========  ===========  ===========
lane                    18.619       16.781       16.666
band builder             2.090        1.932        1.963
header correlator        1.111        1.126        1.198
interpolator             0.434        0.468        0.504
register file            0.513        0.500        0.474
frame control            6.040        1.862        1.966
output                   3.650        0.684        0.618
shared clock tree        2.634        2.650        2.757
total                   35.092       26.001       26.146
clock tree              15.363       11.288       11.393
clock gates              0.009        0.078        0.078
registers               12.368        7.473        7.529
logic                    5.395        5.562        5.544
SRAMs                    1.957        1.601        1.601
=================  ===========  ===========  ===========

The repairs cost 557 cells at synthesis and 0.145 mW. The layout picture is
``runs/release_8c81253_layout.png``.

Not run on run 024: ``make release_block`` (``--release``) and ``make views``. The design stage, the
first sign-off, the second fix round and the passing sign-off ran at three commits (191fc7a, 627cace and
8c81253, whose changes after 191fc7a are the testbench, documents and the ``fix_again`` target), not as
one ``make signoff`` from a fresh clone of one commit.

Run 025, third fix round
------------------------

The fix stage of ea3c890 (buffers beside early SRAM clock pins, with the two mends of 4161c87 and ea3c890)
was started on run 024's signed-off variant, with that sign-off's parasitics, into ``lanes1_fix_fix_fix``.
In the stage's own timing the four lane SRAMs took 3 to 5 buffers each and led by 0.764 to 0.819 ns at
slow, and setup was estimated at +0.112 ns at slow (+0.186 ns before the step). The round routed to the
end, and the own clock report on its database passed::

    slow     SRAM u_lane_0.g_bank[0].u_rx_a.u_macro            clk   early  0.811
    slow     SRAM u_lane_0.g_bank[1].u_rx_a.u_macro            clk   early  0.744
    slow     SRAM u_lane_0.g_bank[1].u_rx_b.u_macro            clk   early  0.761
    slow     SRAM u_lane_0.g_bank[1].u_weight.u_macro          clk   early  0.765
    CLOCK-REPORT PASS

Every SRAM leads by 0.624 to 0.917 ns at slow, and ``aclk`` stands 0.063 ns after ``clk`` at slow and
0.068 ns ahead at fast. Sign-off and the other own checks did not run on it.
