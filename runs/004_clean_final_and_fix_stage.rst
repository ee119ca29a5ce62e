Second routed run and the ECO fix stage (run2)
==============================================

A clean ``make final`` from commit d0f1187, with the ``test_mode`` buffer tree, the SRAM output buffers,
the 30% repair margins and the SRAM clock repeaters, ran in 65 minutes on 8 threads and ended with 0
routing violations. It was not signed off in full. Timed with sign-off's extracted parasitics (the
sign-off timing groups run into a folder of the flow's own), it showed:

==============================  ===================================================
figure                          run2, before the fix stage
==============================  ===================================================
setup WNS, slow, clk            +0.631 ns (run1: -2.94)
hold WNS, fast, clk             -0.098 ns on 48 endpoints (run1: -0.044 on 11)
hold WNS, typical / slow        -0.063 on 7 / -0.016 on 2
slew misses                     3 (run1: 279)
aclk mean latency behind clk    0.180 ns at slow (limit 0.1)
==============================  ===================================================

The response RAM read-enable path that failed setup in run1 closed with the 30% capacitance margin.

``flow/eco_fix.tcl``, run by ``make fix``, is the scripted fix stage on the routed database. It loads
the slow, fast and typical views with sign-off's parasitics, balances ``aclk`` by swapping its two root
delay cells, repairs slew and capacitance and then hold with a margin, legalizes only the new and
resized cells, routes the touched nets again, repairs antennas and refills. On run2 it changed two
delay cells, inserted 37 buffers and 170 hold buffers and resized 7 cells. Its own estimate after the
edits was setup +0.613 ns at slow and hold +0.030 ns at fast and +0.070 ns at typical, with the
aclk gap at 0.032 ns. Legalization moved cells by at most 22 um and 441 nets were routed again, with 0
violations and 46 antenna diodes in the first run of the stage. That first run stopped at its last
database write, and a second run was in progress when this record was written. Nothing of the fix stage
has yet been judged by ``signoff``.

run2 was built from d0f1187, before the skid-buffer change of the frozen RTL (6c93e28), so the next
routed run starts from the frozen commit.

Fix stage judged by sign-off
----------------------------

The second run of the stage finished (variant ``lanes1_fix``, both runs giving the same edits). ``signoff
run signoff/ceq.toml -D variant=lanes1_fix --only timing,placement,macros,grid,routing,antenna`` then
gave setup +0.935 ns at slow and hold +0.049 ns at fast, +0.093 at typical and +0.134 at slow, in both
modes; clock-pin slew 129 ps at typical; placement, macros, grid, routing, antenna, parasitics, corners,
constrained, exceptions and sdc pass. Electrical still fails on four SRAM input slews at slow: A_DIN[18]
of two response RAMs (1.51 ns against 0.595), which a buf_1 of the stage's own repair caused, and
A_ADDR[5] and A_WEN of the third. The clock report now passes the aclk balance (+0.050 ns at slow) and
still finds three SRAM clocks 1.02 to 1.13 ns early; hold buffers are 1.58%. A second round of the
stage with this run's parasitics is the next step. The pending rows still describe run1.
