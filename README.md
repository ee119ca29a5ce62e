# Ecossaise-CEQ

Ecossaise-CEQ is the DTMB mobile channel tracker and banded equalizer of a vehicular digital-TV
demodulator. It correlates each PN420 frame head with the 255-chip m-sequence, interpolates the channel
between the heads bracketing each frame body, builds a per-carrier MMSE weight and slope term, and runs
four decision-directed passes of intercarrier-interference cancellation over the 3,780 carriers before
streaming symbols with channel state to the demapper. It is one flat block, `ceq`, on IHP SG13G2 at
90 MHz, with ten SRAM macros.

![Layout of the clean run at 66437bf, cells coloured by unit](runs/clean_66437bf_layout.png)

The ten SRAMs stand in two rows of three 2048x64 macros on the north and south edges and four 256x32
macros in the west strip. The lane and band builder logic fills the channel between the rows. The
picture is the signed-off database of the clean run at commit 66437bf, drawn by `make layout_picture`
with the standard cells coloured by unit and the power grid left out.

## Targets and results

Release 1.0 is commit 73df722 (tag `v1.0`). Both columns are its clean `make signoff` from a fresh
clone (`runs/009_release_run_73df722.rst`): SIGNOFF PASS for `ceq` (29 passed) and for `ceq_eco` (30
passed), every own check passing on both databases, and both levels passing again under `--release`.
Every recorded figure equals those of the clean run of 66437bf (`runs/006_clean_signoff_one_commit.rst`)
and of the ECO's try 2 (`runs/007_kit_update_eco.rst`). Both ran with `signoff/pending` empty. In both,
the kit's extra DRC rules were not run (`[decks] extra_rules = false`, as at a release of over 10,000
cells) and density was not checked.

| target | specification | block, kit as signed off | ECO, updated kit | status |
|---|---|---|---|---|
| core clock | 90 MHz at slow, 1.08 V, 125 C, 0.3 ns setup uncertainty | setup +1.355 ns at slow (shift +17.586) | +1.180 ns (shift +17.622) | met |
| AXI clock | 45 MHz, synchronous at half, 0.6 ns | included above | included above | met |
| hold | 50 ps uncertainty, every corner | +0.032 ns at fast, both modes | +0.053 ns at fast | met |
| scan shift | 25 MHz, eight chains, full scan | 8 chains of 924 flops, 3 lockup latches, flushed | the same, flushed | met |
| port budgets | sync 4.4, DFT engine 5.0, demapper 5.5, AXI 8.9 ns | sdc and constrained pass | pass | met |
| outline | die_area_um2 at most 7,627,200 (goal) | 7,627,137 um2, 3088.76 x 2469.32 um | the same, frozen | met |
| edges | sync and DFT west, demapper east, AXI north | `make check_floorplan` passes | pins and pin order frozen | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing passes | routing passes | met |
| static IR drop | within 3% per rail | 0.043% (fed at the TopMetal1 block pins) | 0.043% | met |
| SRAM clock lead | 0.5 to 1.0 ns before the registers' mean | 0.624 to 0.952 ns at slow | 0.630 to 0.957 ns | met |
| aclk against clk | mean latencies within 0.1 ns | 0.096 ns at slow by the clock report (sign-off's derated means: 0.101) | 0.049 ns (sign-off's: 0.058, a goal) | met, see below |
| hold buffers | under 10% of standard-cell area | 1.40% | 1.39% | met |
| banned cells | none after the ECO | 5,909 sg13g2_buf_1 | 0 | met |
| ECO changes | at most 5% of instances | -- | 0.112% (89 of 79,379) | met |
| frame time | 50,000 cycles per frame | 37,910 (testbench workload run) | the same RTL | met |
| cells | about 31,000 planned, ceiling 62,000 | 57,464 after synthesis | unchanged | within the ceiling |
| power | (reported) | 37.12 mW, workload, typical | 37.72 mW | reported |
| DRC, LVS | no marker, no waiver | 3 of 3, 11 of 11 | 3 of 3, 11 of 11 | met, extra rules not run |

## Status

RTL freeze is declared at commit 6c93e28, and no RTL change has been made since. The outline is fixed
with it: die 3088.76 x 2469.32 um, core 3053.76 x 2434.32 um, 56.0% at the floorplan, and it now stands
as a goal of the locked limits.

Closed: release 1.0 is made at commit 73df722. One `make signoff` from a fresh clone of it built the
block and the kit-update ECO and signed both off, with the own checks passing on both databases; the
parts of `make release` then passed both levels under `--release` and built the hand-off views of both
(`runs/009_release_run_73df722.rst`). The block's recorded figures repeat those of the earlier clean
runs (record 006 and the build of 097306c in record 008), and the ECO changes 0.112% of the instances.
The four mutant survivors each have a check that fires on them (`make bench_internal_bad`); sign-off
cannot run checks inside the block, so its mutant score stays 29 of 30 and 17 of 20. The two-lane
configuration passes the workload and boundary cases against the model (`make bench_lanes2`, in CI),
which closes the first review's lane-boundary row. The hand-off views are described in the integration
document.

Open: nothing of the specification's targets; the weaknesses below stand.

Limits of what was run and known weaknesses:

- The `aclk` balance of the block passes the clock report by 4 ps, and sign-off's derated mean
  arrivals put it 0.7 ps over 0.1 ns. The ECO holds sign-off's figure as a goal and ends at 0.058 ns.
- The flow places and routes with the kit's Liberty (revision 0.1.4) while sign-off times with the flow
  platform's copy (0.1.3). On the start database their views of hold at fast differed by 43 ps. The
  ECO works with the platform's copy.
- The `rtl` check rests 628 of its 25,453 compare points on random cycles rather than a proof, in
  each of the release run's four sign-off runs (475 in the block's earlier runs).
- The IR drop is fed at every TopMetal1 block pin, not at the chip's bumps.
- The ECO has no replacement written for `sg13g2_mux4_1` or the small delay cells, since the signed-off
  database holds none. It stops if one appears.
- The clock tree stage can leave an SRAM clock on the last tree net it tried, which the fix stage then
  corrects; it corrects short leads only.
- 57,464 cells are within the ceiling but over the planned 31,000; the size table by unit is in the
  plan.

The landing checks (`make ci`) passed in a dry run of `.ci/run` from a fresh clone of commit 73df722
with an empty HOME: `ci: 16 passed, 0 failed` in 43 minutes, beside the release run's flow (30.5
minutes for commit 0f2b45f beside two flow runs, 22 minutes for the 11 earlier steps on an idle
machine). Besides sign-off's function checks, the flow to placement with the floorplan and early
checks, and the reset and scan checks, they run the two-lane bench, the checks inside the block with
their mutants, and the kit update's bad case.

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
| `make kit_update` | the updated kit's views under `build/kit` |
| `make eco` | the kit-update ECO of `lanes1_fix` into `lanes1_eco` |
| `make signoff` | `make design` and `make eco`, then `signoff run --record` for `ceq` and `ceq_eco`, each with its own checks |
| `make release` | after `make signoff`: both levels under `--release`, then `make views eco_views` |
| `make views`, `make eco_views` | hand-off views under `build/views` |
| `make bench_lanes2`, `make bench_internal` | the two-lane bench and the checks inside the block |
| `make vectors` | regenerate `tests/cases` from the model |

`build/` is a link to a folder outside the checkout, made by hand, so that a fresh clone builds from
committed files only.
