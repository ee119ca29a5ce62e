# Ecossaise-CEQ

Ecossaise-CEQ is the DTMB mobile channel tracker and banded equalizer of a vehicular digital-TV
demodulator. It correlates each PN420 frame head with the PN255 of GB 20600-2006, interpolates the channel
between the heads bracketing each frame body, builds a per-carrier MMSE weight and slope term, and runs
four decision-directed passes of intercarrier-interference cancellation over the 3,780 carriers before
streaming symbols with channel state to the demapper. It is one flat block, `ceq`, on IHP SG13G2 at
90 MHz, with ten SRAM macros.

![Release 1.2, routed and signed off in run 029, cells coloured by unit](runs/release_4954629_layout.png)

The ten SRAMs stand in two rows of three 2048x64 macros on the north and south edges and four 256x32
macros in the west strip. The lane and band builder logic fills the channel between the rows, and the
output logic sits at its east end by the demapper pins. The picture is release 1.2's signed-off
database (run 029, `runs/018_release_run_4954629.rst`), drawn by `make layout_picture` with the standard
cells coloured by unit and the power grid left out. Release 1.1's signed-off database is drawn in
`runs/release_70bf2ff_layout.png` and release 1.0's in `runs/clean_66437bf_layout.png`.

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
views` built. The record compares every sign-off figure of 1.1 with a fresh sign-off of 1.0 at 73df722.

Release 1.2 is commit 4954629 (tag `v1.2`), on the updated kit at the outline, pins and macro places of
1.1. Its column is run 029, `make signoff` and `make release` from a fresh clone of that commit
(`runs/018_release_run_4954629.rst`), whose verdicts the Status section gives. Later commits change only
documents other than doc/plan.rst, run records, `runs/signoff.csv` and the picture, none of which the
build or sign-off reads.

| target | specification | 1.0 block, kit as signed off | 1.0 ECO, updated kit | 1.1 block, updated kit (run 016, 70bf2ff) | 1.1 status | 1.2 block, updated kit (run 029, 4954629) | 1.2 status |
|---|---|---|---|---|---|---|---|
| core clock | 90 MHz at slow, 1.08 V, 125 C, 0.3 ns setup uncertainty | setup +1.355 ns at slow (shift +17.586) | +1.180 ns (shift +17.622) | +0.637 ns at slow (shift +17.388) | met | +0.030 ns at slow (shift +17.048) | met |
| AXI clock | 45 MHz, synchronous at half, 0.6 ns | included above | included above | included above | met | included above | met |
| hold | 50 ps uncertainty, every corner | +0.032 ns at fast, both modes | +0.053 ns at fast | +0.020 ns at fast, both modes (+0.057 slow, +0.047 typ) | met | +0.146 ns at fast, both modes (+0.228 typ, +0.345 slow) | met |
| scan shift | 25 MHz, eight chains, full scan | 8 chains of 924 flops, 3 lockup latches, flushed | the same, flushed | 8 chains, 5,870 flops, 3 lockup latches, flushed | met | 8 chains, 5,972 flops, 4 lockup latches, flushed | met |
| port budgets | sync 4.4, DFT engine 5.0, demapper 5.5, AXI 8.9 ns | sdc and constrained pass | pass | sdc 21 of 21, constrained 19 of 19 | met | sdc 21 of 21, constrained 19 of 19 | met |
| outline | die_area_um2 at most 7,627,200 (goal), 56% at 1.25:1 | 7,627,137 um2, 3088.76 x 2469.32 um | the same, frozen | 7,317,366 um2, 3023.48 x 2420.18 um (goal 7,317,400) | met | 7,317,366 um2, 3023.48 x 2420.18 um, the outline of 1.1 | met |
| edges | sync and DFT west, demapper east, AXI north | `make check_floorplan` passes | pins and pin order frozen | `make check_floorplan` 0 misses | met | pins, pin order and macro places of 1.1; `check_floorplan` 0 misses | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing passes | routing passes | routing 6 of 6 | met | routing 6 of 6 | met |
| static IR drop | within 3% per rail | 0.043% (fed at the TopMetal1 block pins) | 0.043% | 0.060% (fed at the TopMetal1 block pins) | met | 0.051% (fed at the TopMetal1 block pins) | met |
| SRAM clock lead | 0.5 to 1.0 ns before the registers' mean | 0.624 to 0.952 ns at slow | 0.630 to 0.957 ns | 0.562 to 0.961 ns at slow | met | 0.624 to 0.916 ns at slow | met |
| aclk against clk | mean latencies within 0.1 ns | 0.096 ns at slow by the clock report (sign-off's derated means: 0.101) | 0.049 ns (sign-off's: 0.058, a goal) | 0.081 ns at slow, -0.046 at fast by the clock report; sign-off's goals 0.084 and -0.047 | met | 0.063 ns at slow, -0.068 at fast by the clock report; sign-off's goals 0.011 and -0.045 | met |
| clock fanout | the kit's limit of eight loads per clock cell, antenna diodes aside (sign-off's electrical check) | at most 8 | at most 8 | largest 8 logic loads (11 with antenna diodes); electrical 19 of 19 | met | largest 8; electrical 19 of 19 | met |
| hold buffers | under 10% of standard-cell area | 1.40% | 1.39% | 0.92% | met | 3.54% | met |
| banned cells | none on the updated kit | 5,909 sg13g2_buf_1 | 0 | 0 | met | 0 | met |
| ECO changes | at most 5% of instances | -- | 0.112% (89 of 79,379) | -- | release 1.0 only | -- | release 1.0 only |
| frame time | 50,000 cycles per frame; goal 47,500 | 37,910 (testbench workload run) | the same RTL | 37,904 | met | 37,904 | met |
| cells | about 31,000 planned, ceiling 62,000; 1.1 aims at 43,000 | 57,464 after synthesis | unchanged | 47,902 after synthesis (run 013), 66,642 placed | aim missed by 4,902 | 49,553 after synthesis (+557 for the repairs) | reported |
| power | (reported) | 37.12 mW, workload, typical; clock network 17.09 | 37.72 mW | 35.09 mW; clock network 15.37 | reported | 26.23 mW, workload, typical; clock tree 11.55, registers 7.53; goal at most 28.0 | met |
| DRC, LVS | no marker, no waiver | 3 of 3, 11 of 11 | 3 of 3, 11 of 11 | 3 of 3, 11 of 11 | met (extra rules and density not run) | 3 of 3, 11 of 11; antenna 1 of 1 | met (extra rules and density not run) |

## Status

Release 1.2 lowers the power of release 1.1 at the same function, clock, outline, pins and macro places,
so that it drops into the chip in 1.1's place, and it carries four repairs found at the ports after the
power work. Its RTL is frozen at commit 191fc7a:

- 42 clock gates, one load signal per register group, and the fourth pass no longer writing its decisions
  back (doc/plan.rst, "Power recovery for release 1.2", with its review in doc/design_review.rst), frozen
  first at 98501a4.
- The correlator's chips are the PN255 of GB 20600-2006, and the block supports headers of the constant
  phase given in doc/plan.rst, "Header correlator".
- A response pairs with its own tap block's body, counted in head starts, and answers only a tap block
  sent before its first word. A sample ignored for `SOF_MISSING` after a head breaks the head sequence.
  doc/interface.rst, "Data from the DFT engine", gives the rule.

The directed runs of these repairs (`make bench_defects`, 25 runs in the one-lane and two-lane builds)
fail on e0c495c and pass on 191fc7a, and every earlier run still passes in both builds. Three earlier
runs (malformed_sync, malformed_dft and backpressure) follow the new rules: the DFT engine model now
returns one body block for every head start, as the interface requires.

Signed off for release 1.2: `make signoff` from a fresh clone of 4954629 ended in `SIGNOFF PASS ceq: 28
passed` with every own check passing: scan (8 chains, 5,972 flops, 4 lockup latches, flushed), the clock
report (SRAM leads 0.624 to 0.916 ns at slow, `aclk` 0.063 ns behind `clk` at slow and 0.068 ns ahead
at fast), hold buffers at 3.54% of the standard-cell area, four-state reset, floorplan (0 misses) and
banned cells (none). `make release` then passed sign-off under `--release` (29 passed) and built the
views (run 029, `runs/018_release_run_4954629.rst`).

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
- Four mutants of release 1.2's draw survive sign-off's mutants check (17, 92, 95 and 100; 29 of 30
  and 17 of 20 caught in run 029), and three of release 1.1's (13, 92, 96). The verification document
  describes each. Sign-off's bench takes at most twelve runs, so the directed runs and the checks inside
  the block that refuse 17, 92, 95 and 100 (`make bench_defects`, `make bench_internal_bad`) stay
  outside its count.
- The `rtl` check of release 1.2 rests 389 of 21,005 compare points on random cycles (run 029).
- Sign-off's bench, coverage and mutants checks use the twelve runs of `design.json`. The 25 directed
  runs of the repairs run in `make bench_defects` and, under the checks inside the block,
  `make bench_internal`, both CI steps.
- The supported header phase is the start state s[0..7] = 0,0,0,0,0,0,0,1 at sample 82. The standard's
  table of header phases was not available here, so that this is the standard's phase for headers of
  constant phase is not checked. Another constant phase moves every tap by the same offset.
- With two lanes and the four bodies of the workload vectors, a tap block falls behind the next body
  only above a turnaround of about 104,000 cycles, so the two-lane pairing run uses 110,000 beside
  98,028. No longer two-lane case was generated.
- A lost head is counted as a body boundary at its first ignored sample and every 420th after it, so two
  lost heads whose samples run together count as their number of 420-sample groups.
- The kit's extra DRC rules and density were not run in either release.
- The IR drop is fed at every TopMetal1 block pin, not at the chip's bumps.
- The fix stage uses sg13g2_dlygate4sd3_1 as its only delay cell on the updated kit; release 1.0's
  hold repair used the smaller ones that the update bans.
- Every flop of the kit has an active-low reset pin that the floorplan ties with its own tie cell, 7,268
  tie cells or 7% of the standard-cell area at the floorplan.
- The testbench reaches none of the band builder's saturation and large-shift branches, which the
  release 1.1 code keeps as separate branches; a comparison with release 1.0's band builder over
  472,997 words, outside the project, found no difference.

The landing checks (`make ci`) passed in a dry run of `.ci/run` from a fresh clone of commit 4954629 with an
empty HOME, on an otherwise idle machine: `ci: 27 passed, 0 failed in 1042 s`. After the kit views, the
checks run in three streams side by side:

| stream | steps and their times in that run |
|---|---|
| flow | `ci_flow` (synthesis, floorplan, placement and the floorplan check, at 6 threads) 613 s, `ci_early` 27 s, `scan_sim_placed` 36 s, `scan_sim_bad` 39 s, `reset_x` 10 s, `reset_x_bad` 9 s, `clock_power_bad` 7 s |
| function | `ci_function` (sign-off's lock, design, bench, coverage and mutants checks) 134 s |
| benches | `bench_lanes2` 79 s, `bench_defects` 91 s, `bench_internal` 123 s, `bench_internal_bad` 716 s (ten mutant builds), `bench_gates_bad` 2 s, `band_check` 7 s, `band_check_bad` 7 s, `recip_check` 5 s, `recip_check_bad` 5 s, and the bad inputs of the model, path excerpts, floorplan, outline, operator breakdown, kit update and power tables, each under 2 s |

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
| `make signoff` | `make design`, a second fix round (`make fix_again`), then `signoff run --record` for `ceq` and the own checks |
| `make release` | after `make signoff`: `ceq` under `--release`, then `make views` |
| `make eco`, `make signoff_eco` | release 1.0 only, run at 73df722 (tag `v1.0`): the kit-update ECO of its `lanes1_fix` into `lanes1_eco` |
| `make views` | hand-off views of the signed-off block under `build/views/ceq` |
| `make eco_views` | release 1.0 only, run at 73df722: the views of its ECO database under `build/views/ceq_eco` |
| `make bench_lanes2`, `make bench_internal` | the two-lane bench and the checks inside the block |
| `make bench_defects` | the directed runs of the header, pairing and sequence repairs in both lane builds |
| `make fix_again` | a second fix round on the fixed database, timed with sign-off's extraction of it |
| `make bench_gates_bad` | each clock gate held open in turn, which the checks inside the block must refuse |
| `make band_check`, `make band_vectors` | the band builder alone against the model, on vectors that reach every saturation and shift branch |
| `make power_duty`, `make power_tables` | clock and load duty of every register group on the workload; with `INSTANCES=` and `NETLIST=` of a sign-off run, power by unit, cell group and register group |
| `make clock_power` | clock network power on the tree's database, each gate weighted by its workload share |
| `make vectors` | regenerate `tests/cases` from the model |

`build/` is a link to a folder outside the checkout, made by hand, so that a fresh clone builds from
committed files only.
