# Ecossaise-CEQ

Ecossaise-CEQ is the DTMB mobile channel tracker and banded equalizer of a vehicular digital-TV
demodulator. It correlates each PN420 frame head with the 255-chip m-sequence, interpolates the channel
between the heads bracketing each frame body, builds a per-carrier MMSE weight and slope term, and runs
four decision-directed passes of intercarrier-interference cancellation over the 3,780 carriers before
streaming symbols with channel state to the demapper. It is one flat block, `ceq`, on IHP SG13G2 at
90 MHz, with ten SRAM macros.

![Release 1.1, routed and signed off at 70bf2ff, cells coloured by unit](runs/release_70bf2ff_layout.png)

The ten SRAMs stand in two rows of three 2048x64 macros on the north and south edges and four 256x32
macros in the west strip. The lane and band builder logic fills the channel between the rows, and the
output logic sits at its east end by the demapper pins. The picture is the signed-off database of
release 1.1 from `make signoff` in a fresh clone of commit 70bf2ff (`runs/012_release_run_70bf2ff.rst`), drawn by `make
layout_picture` with the standard cells coloured by unit and the power grid left out. Release 1.0's
signed-off database is drawn in `runs/clean_66437bf_layout.png`.

## Targets and results

Release 1.0 is commit 73df722 (tag `v1.0`) and stays buildable from its tag: `git checkout v1.0 && make
signoff` rebuilds and signs off its block and its kit-update ECO. Its two columns below are that run
from a fresh clone (`runs/009_release_run_73df722.rst`): SIGNOFF PASS for `ceq` (29 passed) and for
`ceq_eco` (30 passed), every own check passing on both databases, and both levels passing again under
`--release`. In both, the kit's extra DRC rules were not run (`[decks] extra_rules = false`, as at a
release of over 10,000 cells) and density was not checked.

Release 1.1 has the same function and vectors, 16.6% fewer standard cells and a 4.1% smaller die, and is
built from RTL on the kit as updated (the four banned cells don't-use, Metal1 to Metal5 capacitance +12%
in placement RC and extraction alike). Release 1.1 is commit 70bf2ff (tag `v1.1`). Its column is
`make signoff` from a fresh clone of that commit (`runs/012_release_run_70bf2ff.rst`): SIGNOFF PASS for
`ceq` (28 passed), every own check passing, SIGNOFF PASS again under `--release` (29 passed) and `make
views` built. Later commits change only records, `runs/signoff.csv`, this README and the picture. The
record compares every sign-off figure of 1.1 with a fresh sign-off of 1.0 at 73df722.

| target | specification | 1.0 block, kit as signed off | 1.0 ECO, updated kit | 1.1 block, updated kit (run 016, 70bf2ff) | 1.1 status | 1.2 block, updated kit (run 019, 5372702) | 1.2 status |
|---|---|---|---|---|---|---|---|
| core clock | 90 MHz at slow, 1.08 V, 125 C, 0.3 ns setup uncertainty | setup +1.355 ns at slow (shift +17.586) | +1.180 ns (shift +17.622) | +0.637 ns at slow (shift +17.388) | met | +0.166 ns at slow (shift +15.822) | met |
| AXI clock | 45 MHz, synchronous at half, 0.6 ns | included above | included above | included above | met | included above | met |
| hold | 50 ps uncertainty, every corner | +0.032 ns at fast, both modes | +0.053 ns at fast | +0.020 ns at fast, both modes (+0.057 slow, +0.047 typ) | met | -0.049 ns at fast, -0.013 at typ, +0.006 at slow, both modes (three scan paths) | missed in run 019; fix stage margin raised |
| scan shift | 25 MHz, eight chains, full scan | 8 chains of 924 flops, 3 lockup latches, flushed | the same, flushed | 8 chains, 5,870 flops, 3 lockup latches, flushed | met | 8 chains, 5,938 flops, 4 lockup latches, flushed | met |
| port budgets | sync 4.4, DFT engine 5.0, demapper 5.5, AXI 8.9 ns | sdc and constrained pass | pass | sdc 21 of 21, constrained 19 of 19 | met | sdc and constrained pass | met |
| outline | die_area_um2 at most 7,627,200 (goal), 56% at 1.25:1 | 7,627,137 um2, 3088.76 x 2469.32 um | the same, frozen | 7,317,366 um2, 3023.48 x 2420.18 um (goal 7,317,400) | met | 7,317,366 um2, 3023.48 x 2420.18 um, the outline of 1.1 | met |
| edges | sync and DFT west, demapper east, AXI north | `make check_floorplan` passes | pins and pin order frozen | `make check_floorplan` 0 misses | met | pins, pin order and macro places of 1.1 | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing passes | routing passes | routing 6 of 6 | met | routing passes | met |
| static IR drop | within 3% per rail | 0.043% (fed at the TopMetal1 block pins) | 0.043% | 0.060% (fed at the TopMetal1 block pins) | met | 0.045% (fed at the TopMetal1 block pins) | met |
| SRAM clock lead | 0.5 to 1.0 ns before the registers' mean | 0.624 to 0.952 ns at slow | 0.630 to 0.957 ns | 0.562 to 0.961 ns at slow | met | 0.530 to 0.851 ns at slow | met |
| aclk against clk | mean latencies within 0.1 ns | 0.096 ns at slow by the clock report (sign-off's derated means: 0.101) | 0.049 ns (sign-off's: 0.058, a goal) | 0.081 ns at slow, -0.046 at fast by the clock report; sign-off's goals 0.084 and -0.047 | met | 0.255 ns at slow, 0.016 at fast by the clock report; sign-off's goals 0.202 and 0.038 | missed in run 019; fix stage now balances both corners |
| clock fanout | the kit's limit of eight loads per clock cell, antenna diodes aside (sign-off's electrical check) | at most 8 | at most 8 | largest 8 logic loads (11 with antenna diodes); electrical 19 of 19 | met | electrical 19 of 19 | met |
| hold buffers | under 10% of standard-cell area | 1.40% | 1.39% | 0.92% | met | not run in run 019 (the own checks stopped at the clock report) | open |
| banned cells | none on the updated kit | 5,909 sg13g2_buf_1 | 0 | 0 | met | not run in run 019 | open |
| ECO changes | at most 5% of instances | -- | 0.112% (89 of 79,379) | -- | release 1.0 only | -- | release 1.0 only |
| frame time | 50,000 cycles per frame; goal 47,500 | 37,910 (testbench workload run) | the same RTL | 37,904 | met | 37,904 | met |
| cells | about 31,000 planned, ceiling 62,000; 1.1 aims at 43,000 | 57,464 after synthesis | unchanged | 47,902 after synthesis (run 013), 66,642 placed | aim missed by 4,902 | 48,996 after synthesis, +1,094 for 42 clock gates; 62,867 placed against 66,642, with 1,382 shared tie cells | reported |
| power | (reported) | 37.12 mW, workload, typical; clock network 17.09 | 37.72 mW | 35.09 mW; clock network 15.37 | reported | 25.87 mW, workload, typical; clock network 11.34, registers 7.48; goal at most 28.0 | met in run 019 (goal added after it) |
| DRC, LVS | no marker, no waiver | 3 of 3, 11 of 11 | 3 of 3, 11 of 11 | 3 of 3, 11 of 11 | met (extra rules and density not run) | 3 of 3, 11 of 11 | met (extra rules and density not run) |

## Status

Release 1.2 lowers the power of release 1.1 at the same function, clock, outline, pins and macro places, so
that it drops into the chip in 1.1's place. Its RTL is frozen at commit 98501a4: 42 clock gates, one load
signal per register group, and the fourth pass no longer writing its decisions back (doc/plan.rst, "Power
recovery for release 1.2", with its review in doc/design_review.rst). At placement its worst setup slack
at slow was -0.10 ns before the tree, within 5% of the period, and the routed runs met setup. It is not
signed off yet. The last two routed runs (018 and 019, `runs/014_routed_release_12.rst`) signed off at
25.85 and 25.87 mW on the workload against 35.09 mW for 1.1 (-26%), with every check passing but three:

- hold: three scan paths between gated branches missed by up to 0.049 ns at fast, where the fix stage's
  timing with the flow's SPEF had them at +0.031 ns. The fix stage now repairs hold to 0.12 ns.
- clocks: three clk port registers by the demapper pins stood 0.546 ns after the mean at slow, against 0.5.
  The fix stage now moves such a register's clock up the tree after its clock-pin buffers are placed.
- goals: routing moved the `aclk` balance by 0.2 to 0.4 ns from the tree stage's estimate, and the fix stage
  balanced at slow alone. It now balances the worse of slow and fast.

On run 019's routed database the fix stage of commit 22dfd32 (run 020, signed off with 3b23165, which adds
the power goal) cleared the scan paths' hold and the `aclk` goals (0.013 and -0.032 ns; clock report 0.063
and -0.055 ns), passed the power goal at 25.92 mW, and every own check passed (scan, clock report, hold
buffers 2.00%, four-state reset, floorplan, banned cells). Sign-off still failed two checks: a DFT input
behind its gate missed hold by 0.014 ns at fast, and the port step, run before the clock-pin buffers that
make the three registers late, moved none of them (0.531 ns). Commit d75d197 repaired hold to 0.25 ns and moved port
registers more than 0.3 ns late. On run 019's database (run 022, `runs/015_release_12_signoff.rst`) that
cleared hold (+0.068 ns at fast), port skew (0.394 ns) and the `aclk` goals (0.027 and -0.033 ns) at
26.69 mW, with setup at +0.170 ns, and sign-off's only failures were pending rows with nothing failing
under them, so the list is empty. The own hold-buffer check then failed at 10.20% of the standard-cell
area against 10%, so the fix stage now repairs hold to 0.16 ns (commit 4a782ca). In the candidate run (run 023, record 015) `make design` ran in a fresh clone of d75d197 and the fix
stage and sign-off at 4a782ca, whose changes from d75d197 are that margin, the empty pending list and
documents. It ended in `SIGNOFF PASS ceq: 28 passed` with every own check passing: 26.00 mW against 35.09
mW for 1.1 (-25.9%; clock tree 11.29 against 15.36, registers 7.47 against 12.37), setup +0.165 ns at
slow, hold +0.017 ns, `aclk` 0.024 and -0.032 ns, hold buffers 3.11%, scan 8 chains of 5,938 flops.
`make release_block` (`--release`) on the same database then ended in `SIGNOFF PASS ceq: 29 passed`.
Still open: one `make signoff` from a fresh clone of the release commit, `make views` after the release
run, the 1.2 column of the table above (it shows run 019), and the tag `v1.2`.

Release 1.1's RTL is frozen at commit 38f93a4, and its outline is fixed with it: die 3023.48 x 2420.18
um, derived by `make outline` from 56% starting utilization at 1.25:1 on the first synthesis of that
RTL, and held as a goal on `die_area_um2` beside the locked one. Release 1.0's freeze was commit
6c93e28.

Closed for release 1.1:

- The area plan (doc/plan.rst, "Area recovery for release 1.1"), with the breakdown of release 1.0's
  cells by unit and operator kind (`make unit_operators`), the rates and operator floors of each unit,
  and a design review of the plan (doc/design_review.rst), which ruled out a half-rate band builder and
  a correlator of four accumulators against the fixed testbench.
- The RTL: the band builder with a four-stage reciprocal and shorter delay lines, the correlator with six
  accumulators, and the lane with its entry and threshold products spread over two cycles, all
  bit-exact. Sign-off's function checks on 38f93a4: bench 12 of 12 runs, frame_cycles 37,904, coverage
  98.5% of lines and 96.8% of branches, mutants 29 of 30 and 18 of 20; `make bench_internal_bad`
  refuses its five mutants, `make bench_lanes2` passes, and `make recip_check` checks the reciprocal for
  every divisor.
- The flow, the fix stage, the views and sign-off read the same updated-kit Liberty and rules, which
  removes release 1.0's 43 ps difference between the flow's and sign-off's hold views. `signoff/ceq.toml`
  holds sign-off's `aclk` balance at slow and fast within 0.1 ns and frame_cycles at most 47,500 as goals.
- Floorplan for the smaller die: macro places and pins follow the outline, and the output registers are
  guided to the east end of the channel, by the demapper pins.

Signed off for release 1.1: `make signoff` from a fresh clone of 70bf2ff ended in SIGNOFF PASS with the
own checks passing (scan, clock report, hold area 0.92%, four-state reset, floorplan, banned cells),
`--release` passed and `make views` built (run 016, `runs/012_release_run_70bf2ff.rst`). The own clock
report prints the largest clock fanout with and without antenna diodes and leaves that verdict to
sign-off's electrical check, which judges it with diodes aside.

Open for release 1.1:

- The 25% aim (at most 43,000 cells) is missed: 47,902 cells at synthesis. The fixed testbench needs the
  band builder at full rate and six correlator accumulators, the loop is latency-bound, and ABC's
  default mapping, which gives 41,915 cells, leaves the loop 273 ps from failing at placement (run
  record 010).

Limits of what was run and known weaknesses:

- The `rtl` check is not a full proof: release 1.0 rested 628 of its 25,453 compare points on random
  cycles (475 in the block's earlier runs), release 1.1 389 of 20,879 (run 016).
- Three mutants of release 1.1 survive sign-off's mutants check (13, 92, 96), which passes at 96.7%;
  the verification document describes each.
- The kit's extra DRC rules and density were not run in either release.
- The IR drop is fed at every TopMetal1 block pin, not at the chip's bumps.
- The fix stage uses sg13g2_dlygate4sd3_1 as its only delay cell on the updated kit; release 1.0's
  hold repair used the smaller ones that the update bans.
- Every flop of the kit has an active-low reset pin that the floorplan ties with its own tie cell, 7,268
  tie cells or 7% of the standard-cell area at the floorplan.
- The testbench reaches none of the band builder's saturation and large-shift branches, which the
  release 1.1 code keeps as separate branches; a comparison with release 1.0's band builder over
  472,997 words, outside the project, found no difference.

The landing checks (`make ci`) passed in a dry run of `.ci/run` from a fresh clone of commit 22dfd32 with an
empty HOME: `ci: 26 passed, 0 failed in 721 s`, beside two flow runs of release 1.2. After the kit views,
they run in three streams side by side, and the longest stream, the flow to placement, sets the time:

| stream | steps and their times in that run |
|---|---|
| flow | `ci_flow` (synthesis, floorplan, placement and the floorplan check) 626 s, `ci_early` 21 s, `scan_sim_placed` 27 s, `scan_sim_bad` 29 s, `reset_x` 6 s, `reset_x_bad` 6 s, `clock_power_bad` 6 s |
| function | `ci_function` (sign-off's lock, design, bench, coverage and mutants checks) 119 s |
| benches | `bench_internal_bad` 247 s, `bench_internal` 66 s, `bench_lanes2` 52 s, `band_check` 5 s, `band_check_bad` 4 s, `recip_check` 4 s, `recip_check_bad` 3 s, `bench_gates_bad` 1 s (each gate's run stops at its first failure), and the bad inputs of the model, path excerpts, floorplan, outline, operator breakdown, kit update and power tables, each under 2 s |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, design review, verification |
| `rtl/` | SystemVerilog, one module per file, top `ceq_top` |
| `tb/` | self-checking testbench `ceq_tb` and the four-state reset bench |
| `model/` | bit-accurate Python model and the vector generator |
| `tests/cases/` | generated vectors (`python3 model/gen_vectors.py --out tests/cases`) and small bad inputs of the own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the hook scripts |
| `scripts/` | own checks and CI driver |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, together with
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 with numpy runs the model.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` runs, ending in one `N passed, N failed` line |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make final` | the whole flow to GDS |
| `make design` (default) | the flow to GDS, then the scripted fix stage into `lanes1_fix` |
| `make kit_update` | the updated kit's views under `build/kit`, which every flow step and sign-off read |
| `make outline` | the die and core from the synthesized netlist at 56% and 1.25:1 |
| `make unit_size`, `make unit_operators` | cells and area by unit, and by operator kind and register role |
| `make signoff` | `make design`, then `signoff run --record` for `ceq` and the own checks |
| `make release` | after `make signoff`: `ceq` under `--release`, then `make views` |
| `make eco`, `make signoff_eco` | release 1.0 only: the kit-update ECO of its `lanes1_fix` into `lanes1_eco` |
| `make views`, `make eco_views` | hand-off views under `build/views` |
| `make bench_lanes2`, `make bench_internal` | the two-lane bench and the checks inside the block |
| `make bench_gates_bad` | each clock gate held open in turn, which the checks inside the block must refuse |
| `make band_check`, `make band_vectors` | the band builder alone against the model, on vectors that reach every saturation and shift branch |
| `make power_duty`, `make power_tables` | clock and load duty of every register group on the workload; with `INSTANCES=` and `NETLIST=` of a sign-off run, power by unit, cell group and register group |
| `make clock_power` | clock network power on the tree's database, each gate weighted by its workload share |
| `make vectors` | regenerate `tests/cases` from the model |

`build/` is a link to a folder outside the checkout, made by hand, so that a fresh clone builds from
committed files only.
