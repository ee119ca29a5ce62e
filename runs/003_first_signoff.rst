First full sign-off run (run1)
==============================

``signoff run signoff/ceq.toml -D variant=run1 -j 12 --record`` read the first routed database, its GDS
and its synthesized netlist, at commit 073e13b. Every check but DRC finished, and the failures below make its verdict SIGNOFF FAIL. Both modes, ``func`` and
``shift``, were timed at the slow, typical and fast corners with extracted parasitics.

========================================================  ==========================================
passed                                                    figure or note
========================================================  ==========================================
lock, design, bench, coverage, mutants                    as on the RTL, 12 of 12 runs
size                                                      55,946 cells (ceiling 1.5 x 62,000)
equiv                                                     synthesized against final netlist, proved
gatesim                                                   24 of 24, synthesized and final netlists
power                                                     37.7 mW at typical on the workload run
ir                                                        0.05% on VDD and on VSS
placement, macros, grid, routing, antenna                 0 router markers, every macro on the grid
corners, parasitics, sdc, constrained, exceptions         both modes
lvs                                                       11 of 11
========================================================  ==========================================

What failed, in the tool's own words, and what follows:

``fail setup/func/slow_1p08V_125C: -2.9375 ns (at least 0), u_tap_skid.skid_valid$_SDFFE_PP0P_/Q to
u_interp.g_resp_ram[0].u_ram.u_macro/A_REN; 2 of 15766 endpoints miss``. The read enable of the first
response RAM comes through a nor4_1 that drives 0.17 pF after routing, and that RAM's clock is early.
The 30% capacitance margin of commit d0f1187 and a register beside the RAM are the planned cures.

``fail hold/func/fast_1p32V_m40C: -0.043846 ns (at least 0), sync_i[2] to sample_i[2]$_DFF_P_/D; 11 of
15759 endpoints miss``. The synchronizer inputs go straight into their registers, and the flow's hold
repair, on estimated parasitics, left 0.03 to 0.08 ns too little. A scripted fix stage on the routed
database, with sign-off's parasitics, is the cure.

``fail slew/func/slow_1p08V_125C: 279 pins over; worst _214937_/A 5.026 ns (at most 2.507)``.
``test_mode`` reached 297 loads with no buffer, because case analysis holds it at 0 and the flow's repair
leaves such nets alone. ``fail capacitance/func/slow_1p08V_125C: 12 pins over; worst
u_lane_0.weight_read_q[1][49]$_DFF_P_/Q 369.4 fF (at most 300)``, and the 256x32 read data up to 89 fF
against 64. Commit d0f1187 frees ``test_mode`` during resizing so that it gets a buffer tree, buffers
every SRAM output without a register beside it, and sets 30% repair margins.

``fail slew/func/typ_1p20V_25C: 166.34 ps (at most 150), sample_i[2]$_DFF_P_/CLK; 1 of 7405 pins
over``. One leaf of the clock tree, near the west edge.

``fail registers: 344 of 7274 registers' next states differ from the RTL`` (check ``rtl``). The flow's
synthesis writes some unpacked arrays of registers (``operand_real``, ``imag_part``, ``acc_i``) as one
wide register, which sign-off's reading of the RTL splits by element, so the registers pair wrongly. The
check ``equiv`` proved the final netlist equal to the synthesized one, and gatesim passed all twelve runs
on both, so the miss is in the pairing. Keeping register names through synthesis, or packed arrays in the
RTL, is the cure, and is left open.

``fail unread_input`` (structure) and ``other/rst_n`` (crossings) came from the configuration and are
fixed in it: the ignored AXI address and protection inputs are now allowed with a reason, and the
shift-mode reset entry is gone because the shift SDC now holds both resets by case analysis.

The own checks on the same database:

======================  ================================================================
check                   result
======================  ================================================================
scan_shift_sim.sh       PASS, 8 chains of 925 or 926 flops, 2 lockup latches, 0 mismatches
hold_area.tcl           PASS, 1.49% (17,456 um2 of 1,171,261 um2)
clock_report.tcl        FAIL at slow: aclk 0.163 ns from clk (limit 0.1); SRAM leads 0.81 to
                        1.24 ns, four over 1.0; clk skew 1.42 ns over all registers, mean
                        latency 2.82 ns, aclk 2.99 ns. PASS at fast.
reset_x_sim.sh          FAIL: tap_kind, tap_last and sym_last unknown after reset, fixed in
                        commit 6c93e28 and passing on a fresh synthesis of it
======================  ================================================================

DRC runs the kit's main and extra rules over the 7.6 mm2 die in tiles. When this record was written, the
front-end, back-end and well decks and four of the six extra-rule parts had finished with no marker, and
two extra-rule parts were still running after 110 minutes. The run's verdict line and its
runs/signoff.csv were therefore not reached in this session.
