Release 1.2 from a fresh clone, and the antenna fault of a far hold buffer
==========================================================================

Run 026
-------

``make signoff FLOW_CORES=6 SIGNOFF_CORES=8`` ran in a fresh clone of 2744cc3 on a new machine, from
22:42 to 01:36. The design stage at six threads gave the same setup estimate as run 024 before the fix
stage. The first fix round now adds clock buffers beside the early SRAM pins (five, five, three and four
buffers on the four lane SRAMs), and with them 1,210 hold delay cells, most of them on the data pins of
those SRAMs. Sign-off of the second round failed one check::

    FAIL  antenna      0 of 1 items passed, 194 s
          1 nets break an antenna rule: u_lane_0.g_bank[0].u_weight.write_data[21] on Metal2 at
          hold26409/A (ratio 213.83, at most 200.00)
    figures: ... cell_area_um2=1.0366e+06 wire_length_um=3.3798e+06 power_mw=26.229 setup_slack_ns=0.03024
             hold_slack_ns=0.14589 ... aclk_balance_slow_ns=0.010729 aclk_balance_fast_ns=-0.045462
    SIGNOFF FAIL ceq (not signed off): 27 passed; failed: antenna

Every own check passed on that database, the clock report too (SRAM leads 0.624 to 0.916 ns at slow),
with hold buffers at 3.54% of the standard-cell area.

``hold26409`` is a ``sg13g2_dlygate4sd3_1`` 190 um north of the flop that drives it. Its input gate
(0.1092 um2, the smallest of any cell on the net) takes a Metal2 run of about 110 um from the via at
y = 1518 um. Both fix rounds ended with this fault: three rounds of ``repair_antennas`` placed six
diodes beside the cell, but the router joined them to the net through a short Metal3 jog, so none of them
lay on the faulty Metal2 piece and the ratio stayed at 213.83. The fix stage did not stop on the fault,
and sign-off found it.

From 36ce93d the fix stage reads ``check_antennas``' report after its repair rounds, moves a delay cell or
buffer that still has a fault next to its driver, routes its two nets again and repeats the repair
rounds. The long wire then loads the gates behind the cell (a ``sg13g2_buf_8`` of 0.7254 um2). On run
026's second-round database the step moved ``hold26409`` by 190.6 um and ended with no antenna fault
and no routing violation.

Run 027
-------

The fix rounds of 36ce93d were run on run 026's design database (``lanes1``, copied into a new clone
with the kit views), since the design stage does not read the fix stage. The first round moved
``hold26409`` and ended with no antenna fault. The second round crashed in its first repair::

    [INFO ANT-0002] Found 6 net violations.
    Signal 11 received
     2# odb::dbInst::getBBox()
     3# grt::RepairAntennas::setDiodeLoc(...)

The first round had removed the six diodes beside the moved cell, and its database held 105 diodes
named ``ANTENNA_`` up to ``ANTENNA_106``. ``repair_antennas`` names a new diode by the count of those in
place, so its next name was still in use. From 96100e9 those diodes are moved next to the driver with
the cell instead of being removed.

Run 028
-------

The fix rounds of 96100e9 were run on run 026's design database in the same way. The first round
again moved ``hold26409`` by 190.6 um next to its driver, together with its diodes, and ended with no
antenna fault. The second round, on sign-off's extraction of the first, found six faults after routing,
placed nine diodes without a crash and ended with none. Sign-off at 14 threads
(``runs/release_96100e9_block_signoff.txt``)::

    PASS  antenna      1 of 1 items passed, 247 s
    PASS  slack        30 of 30 items passed, 401 s
    figures: ... cell_area_um2=1.0366e+06 wire_length_um=3.3797e+06 power_mw=26.229 setup_slack_ns=0.030436
             hold_slack_ns=0.14589 ... aclk_balance_slow_ns=0.01077 aclk_balance_fast_ns=-0.045455
    SIGNOFF PASS ceq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks, run by ``make own_checks`` on the same database beside sign-off, all passed: scan (8
chains, 5,972 flops, 4 lockup latches, 1,534 shift cycles), the clock report (SRAM leads 0.624 to 0.916
ns at slow, ``aclk`` 0.063 ns behind ``clk`` at slow and 0.068 ns ahead at fast), hold buffers 3.54%,
four-state reset, floorplan (0 misses) and banned cells (none).

======================  ==================  ==================  ==================
figure                  run 024 (8c81253)   run 026 (2744cc3)   run 028 (96100e9)
======================  ==================  ==================  ==================
setup at slow (ns)      +0.052              +0.030              +0.030
hold, worst (ns)        +0.137              +0.146              +0.146
``aclk`` balance (ns)   0.010 / -0.046      0.011 / -0.045      0.011 / -0.045
antenna                 pass                1 net, 213.83       pass
power (mW)              26.146              26.229              26.229
cell area (um2)         1,035,700           1,036,625           1,036,608
wire length (um)        3,378,600           3,379,816           3,379,704
hold buffers (%)        3.50                3.54                3.54
SRAM leads at slow      0.624 to 1.297      0.624 to 0.916      0.624 to 0.916
======================  ==================  ==================  ==================

The design stage and the fix rounds ran in two clones, at 2744cc3 and 96100e9, whose only differences
for the flow are the fix stage. A ``make signoff FLOW_CORES=6`` of 36ce93d in a fresh clone was started
beside run 027 and stopped when that crash was found. No ``make signoff`` of 96100e9 in one piece was run. ``make release_block``
(``--release``) and ``make views`` were not run.

Mutants in run 028's draw: 29 of 30 and 17 of 20 caught, with 17, 92, 95 and 100 surviving, as in run
026. Setup, hold and power equal run 026's to within 0.001 ns and 0.001 mW, since only the moved cell and
its two nets differ.
