First synthesis and the lane count
==================================

The whole RTL was synthesized with both lane counts to choose ``N_LANES``, which the specification
leaves at 1 or 2 and asks to set from the cell count nearest the planned 31,000.

=========================================  ==========  ==========
synthesis                                  N_LANES 2   N_LANES 1
=========================================  ==========  ==========
Yosys ``synth -flatten -booth``, slow lib   65,486      46,446
flow, hierarchical, ABC speed, no Booth    85,393      61,981
=========================================  ==========  ==========

Counts exclude the ABC buffers and include the ten macros. The first row is a plain Yosys run with the
kit's slow Liberty, the second the flow's synthesis step (``make synth N_LANES=1`` and ``2``). Each
lane is about 18,500 cells in the first row, against 9,000 in the architecture's estimate. The lane
holds the complex product of the weight with the received value (three multiplications), the in-loop
product of the weight with the k-2 leakage term split into bytes, and the leakage terms of three
neighbours. The band builder with its reciprocal is 17,063 cells against 5,000 estimated.

One lane comes nearest 31,000 in both rows, so the block is built with ``N_LANES = 1``. It still fits
the frame: the testbench's workload run measures ``frame_cycles`` 37,910 against the limit of 50,000.

The first placed run used two lanes on the first outline (2890 x 2312 um). After global placement the
slow corner showed clk WNS +0.358 ns and aclk +1.95 ns, with utilization 71.1% against the 56% target,
which confirmed that two lanes do not fit the planned outline.

Left open: the cell count stays above the plan's 31,000 (the locked ceiling is 62,000). The band
builder at half rate, or one shared multiplier for the mean and half-difference responses, would save
about 2,000 to 7,000 cells and was not tried.
