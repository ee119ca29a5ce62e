# ceq sign-off, flat block on IHP SG13G2
include = "signoff/ceq.limits.toml"
design = "design.json"
patience = 4

# clk and aclk come from one source, aclk rising on every second clk edge
related_clocks = [["clk", "aclk"]]

[vars]
# The routed design after the scripted ECO fix stage (make design)
variant = "lanes1_fix"

[files]
synth = "build/flow/results/ihp-sg13g2/ceq/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ceq/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ceq/$variant/6_final.gds"

# The kit's extra DRC rules are left out, as at a release of over 10,000 cells: on this 7.6 mm2 die two of
# their six parts ran for over 110 minutes without ending (first full sign-off run).
[decks]
extra_rules = false

# Updated kit: the four banned cells are don't-use in Liberty, and the extraction rules carry 12% more capacitance
# on Metal1 to Metal5 (make kit_update writes both under build/kit)
[[corner]]
name = "slow_1p08V_125C"
lib = ["build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "build/kit/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "build/kit/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["build/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "build/kit/rcx/IHP_rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/ceq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ceq_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each raw reset reaches only the first stage of its two-flop synchronizer"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "scan lockup latches (sg13g2_dllrq_1) where a chain passes between clk and aclk flops"

# Scan ports, the project's own budget in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In scan shift the functional ports keep budgets against the 40 ns shift clocks
[[timing.port]]
name = "sync_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "dft_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 8.9]
output_ns = [0.0, 8.9]

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are word-addressed and the protection bits are ignored, as the interface specification states"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

# Clock plan: aclk's mean register arrival within 0.1 ns of clk's, at the slow and the fast corner
[[goal]]
figure = "aclk_balance_slow_ns"
value = "clock_arrival_aclk_func_slow_1p08V_125C_ns - clock_arrival_clk_func_slow_1p08V_125C_ns"
min = -0.1
max = 0.1

[[goal]]
figure = "aclk_balance_fast_ns"
value = "clock_arrival_aclk_func_fast_1p32V_m40C_ns - clock_arrival_clk_func_fast_1p32V_m40C_ns"
min = -0.1
max = 0.1

# Frame budget with 5% of the 50,000 cycles kept spare
[[goal]]
figure = "bench_frame_cycles"
max = 47500

# Outline of release 1.1, fixed at its RTL freeze: die 3023.48 x 2420.18 um from 56% starting utilization at 1.25:1
[[goal]]
figure = "die_area_um2"
max = 7317400

# Power of release 1.2 on the workload at typical, 20% under release 1.1's 35.09 mW, as the power plan of the
# specification sets it
[[goal]]
figure = "power_mw"
max = 28.0
