Release 1.2 from a fresh clone, and the antenna fault of a far hold buffer
=========================================================================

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

The fix rounds and sign-off of 96100e9 on run 026's design database were started at 02:42.
