# Ecossaise-CEQ

Ecossaise-CEQ is the DTMB mobile channel tracker and banded equalizer of a vehicular digital-TV
demodulator. It correlates each PN420 frame head with the 255-chip m-sequence, interpolates the channel
between the heads bracketing each frame body, builds a per-carrier MMSE weight and slope term, and runs
four decision-directed passes of intercarrier-interference cancellation over the 3,780 carriers before
streaming symbols with channel state to the demapper. It is one flat block, `ceq`, on IHP SG13G2 at
90 MHz, with ten SRAM macros.

![Layout of run4_fix3](runs/run4_layout.png)

The ten SRAMs stand in two rows of three 2048x64 macros on the north and south edges and four 256x32
macros in the west strip. The lane logic fills the channel between the rows. The picture is run4_fix3,
the routed design after the fix stage, drawn by `scripts/layout_picture.py` from its GDS.

## Targets and results

Figures are from the full sign-off run of run4_fix3 (`make final` at commit 77645b3, fix stage at
commit 108afd1, recorded in `runs/005_frozen_rtl_full_signoff.rst` and `runs/signoff.csv`) unless the
row names another run. That run ended in **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not applicable, the last since `--record` wrote `runs/signoff.csv` instead of comparing with it). The kit's extra DRC rules were not run (`[decks] extra_rules = false`, as at a release of over 10,000 cells) and the density rules were not checked; both are printed as notes on every run. `signoff/pending` is empty, and the project's own checks pass on the same database.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 90 MHz at slow, 1.08 V, 125 C, 0.3 ns setup uncertainty | setup WNS +1.355 ns at slow (func; shift +17.586 ns) | met |
| AXI clock | 45 MHz, synchronous at half, 0.6 ns | included in the row above | met |
| hold | 50 ps uncertainty, every corner | hold WNS +0.032 ns at fast, both modes | met |
| scan shift | 25 MHz, eight chains, full scan | shift mode met; 8 chains of 924 flops with 3 lockup latches, flushed by `scripts/scan_shift_sim.sh` | met |
| port budgets | sync 4.4, DFT engine 5.0, demapper 5.5, AXI 8.9 ns | sign-off sdc and constrained checks pass | met |
| outline | 1.25:1, 56% starting utilization | die 3088.76 x 2469.32 um (1.251:1), 56.0% at the floorplan (run1), 57.0% placed (run4) | met |
| edges | sync and DFT west, demapper east, AXI north | `make check_floorplan` passes on run4 | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | sign-off routing check passes with top layer Metal5 and supply TopMetal1 | met |
| static IR drop | within 3% per rail | sign-off ir passes (fed at the TopMetal1 block pins) | met |
| SRAM clock lead | 0.5 to 1.0 ns before the registers' mean | 0.624 to 0.952 ns at slow for all ten SRAMs (`scripts/clock_report.tcl`; run4_fix2 had two at 0.383 and 0.209) | met |
| aclk against clk | mean latencies within 0.1 ns | 0.096 ns at slow, -0.019 ns at fast (`scripts/clock_report.tcl`; run4_fix2 0.108) | met |
| hold buffers | under 10% of standard-cell area | 1.40% (16,689 um2 of 1,189,388 um2, `scripts/hold_area.tcl`) | met |
| frame time | 50,000 cycles per frame | frame_cycles 37,910 (testbench workload run) | met |
| cells | about 31,000 planned, ceiling 62,000 | 57,464 logic cells after synthesis (118,359 with the ABC buffers that the floorplan removes) | within the ceiling, over the plan |
| power | (reported) | 37.12 mW on the workload at the typical corner | reported |
| DRC, LVS | no marker, no waiver | DRC 3 of 3 items (main, back-end and well decks; extra rules not run, density not checked), LVS 11 of 11 | met, extra rules not run |


## Status

RTL freeze is declared at commit 6c93e28. From there on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message; none has been made since. The outline is fixed
with it: die 3088.76 x 2469.32 um (7,627,137 um2), core 3053.76 x 2434.32 um inside a 17.5 um margin,
56.0% utilization at the floorplan (cells 1,014,934 um2 with scan flops, macros 3,147,756 um2).

The routed design passes the project's sign-off: run4_fix3, built by `make final` at commit 77645b3
and the fix stage at commit 108afd1, ended in SIGNOFF PASS with `signoff/pending` empty
(`runs/run4_fix3_signoff.txt`). At commit 108afd1 `make` (target `design`) runs the same steps with 8
threads into the variant `lanes1_fix`; run4 and run4_fix3 are the variant names under which they were
run. The earlier variant run4_fix2 (fix stage at 8eff7e4) also ended in SIGNOFF PASS, but missed two
of the project's own clock figures.

The own checks on run4_fix3 (`runs/005_frozen_rtl_full_signoff.rst`): scan chains PASS (8 chains of
924 flops, 3 lockup latches, traced and flushed), hold buffers PASS (1.40%), clock report PASS at slow
and fast (SRAM leads 0.624 to 0.952 ns, `aclk` 0.096 ns behind `clk` at slow, which leaves 4 ps to the
limit), and, on run4's synthesized netlist and placed database, which the fix stage does not change,
the four-state reset simulation PASS and the floorplan check PASS (57.0% placed, 0 misses). Insertion
delay at slow: `clk` 1.891 to 3.003 ns (mean 2.843), `aclk` 2.904 to 2.974 ns.

Other limits of what was run: the `rtl` check rests 475 of its 25,453 compare points on 20,000 random
cycles rather than a proof; the IR drop is fed at every TopMetal1 block pin, not at the chip's bumps;
the lane-boundary finding of the first review cannot arise with one lane, and the two-lane RTL is not
tested by the bench; 57,464 cells are within the ceiling but over the planned 31,000. The clock tree
stage can leave an SRAM clock on the last tree net it tried (response RAM 2 at -0.087 ns in run4), which
the fix stage then corrects; it corrects short leads only.

The landing checks (`make ci`) took 22 minutes in a dry run of `.ci/run` from a fresh clone of commit
a4aea73 with an empty HOME (`ci: 11 passed, 0 failed`): sign-off's function checks with coverage and
mutants (2.4), synthesis to placement with the floorplan check (16.5), the early sign-off run on the
placed database (0.7), the reset and scan checks (2.3) and the model and bad-input checks.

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
| `make design` (default) | the flow to GDS, then the scripted ECO fix stage into `lanes1_fix` |
| `make signoff` | `make design`, then `signoff run signoff/ceq.toml --record` and the own checks |
| `make vectors` | regenerate `tests/cases` from the model |

`build/` is a link to a folder outside the checkout, made by hand, so that a fresh clone builds from
committed files only.
