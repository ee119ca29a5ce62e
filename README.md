# Ecossaise-CEQ

Ecossaise-CEQ is the DTMB mobile channel tracker and banded equalizer of a vehicular digital-TV
demodulator. It correlates each PN420 frame head with the 255-chip m-sequence, interpolates the channel
between the heads bracketing each frame body, builds a per-carrier MMSE weight and slope term, and runs
four decision-directed passes of intercarrier-interference cancellation over the 3,780 carriers before
streaming symbols with channel state to the demapper. It is one flat block, `ceq`, on IHP SG13G2 at
90 MHz, with ten SRAM macros.

![Layout of the first routed run](runs/run1_layout.png)

The ten SRAMs stand in two rows of three 2048x64 macros on the north and south edges and four 256x32
macros in the west strip. The lane logic fills the channel between the rows. The picture is the first
routed run (run1), drawn by `scripts/layout_picture.py` from its GDS.

## Targets and results

Figures are from the full sign-off run of the first routed database (run1, commit 073e13b, recorded
in `runs/003_first_signoff.rst`) unless the row names another run. The block is **not signed off**:
every check but DRC finished, its misses make the verdict SIGNOFF FAIL, and each stands in
`signoff/pending`.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 90 MHz at slow, 1.08 V, 125 C, 0.3 ns setup uncertainty | run1: setup WNS -2.94 ns on 2 endpoints at slow; run2 (`runs/004`, sign-off parasitics, not signed off): +0.631 ns | open |
| AXI clock | 45 MHz, synchronous at half, 0.6 ns | included in the row above (aclk paths met) | open |
| hold | 50 ps uncertainty, every corner | run1: WNS -0.044 ns at fast on 11 input paths; run2: -0.098 ns on 48; after the fix stage +0.049 ns at fast (sign-off timing group, `runs/004`) | open |
| scan shift | 25 MHz, eight chains, full scan | 8 chains, shift met in the shift mode; chains flushed by the own scan simulation | met (setup), hold open |
| port budgets | sync 4.4, DFT engine 5.0, demapper 5.5, AXI 8.9 ns | sign-off sdc and constrained checks pass | met |
| outline | 1.25:1, 56% starting utilization | die 3088.76 x 2469.32 um (1.251:1), 56.0% at the floorplan | met |
| edges | sync and DFT west, demapper east, AXI north | check_floorplan passes | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | sign-off routing check passes with top layer Metal5 and supply TopMetal1 | met |
| static IR drop | within 3% per rail | 0.05% on VDD and VSS, fed at the TopMetal1 block pins | met |
| hold buffers | under 10% of standard-cell area | 1.49% (17,456 um2 of 1,171,261 um2, scripts/hold_area.tcl on run1) | met |
| frame time | 50,000 cycles per frame | frame_cycles 37,910 (testbench workload run) | met |
| cells | about 31,000 planned, ceiling 62,000 | 55,946 (flow synthesis, without ABC buffers) | within the ceiling, over the plan |
| DRC, LVS | no marker, no waiver | main and well decks and 4 of 6 extra-rule parts without a marker, 2 parts unfinished; LVS 11 of 11 | LVS met, DRC open |


## Status

RTL freeze is declared at commit 6c93e28. From there on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message. The outline is fixed with it: die 3088.76 x
2469.32 um (7,627,137 um2), core 3053.76 x 2434.32 um inside a 17.5 um margin, 56.0% utilization at the
floorplan (cells 1,014,934 um2 with scan flops, macros 3,147,756 um2).

Closed: the specification, model, RTL at full size with `N_LANES = 1` chosen from the cell count, the
testbench (12 runs, coverage 98.8% of lines and 97.1% of branches, 29 of 30 and 17 of 20 mutants), the
constraints of both modes, the flow to GDS, and in the full sign-off run of run1: equivalence, gate-level
simulation, size, power, IR drop, placement, macros, grid, routing, antennas, LVS and the constraint
checks. The own checks pass on run1 for scan (8 chains of 925 or 926 flops, 2 lockup latches), hold
buffers (1.49%) and, on a fresh synthesis of the frozen RTL, the four-state reset simulation.

Open, each listed in `signoff/pending`: setup at the slow corner on the response RAM read enable, input
hold at the fast corner, slew and capacitance of `test_mode` and the SRAM read nets, one clock pin's
slew at the typical corner, the `rtl` check's pairing of registers, the aclk balance (0.16 ns against
0.1) and the SRAM clock lead of four macros (up to 1.24 ns against 1.0). The flow changes for most of
these are committed but have not yet been run through routing and sign-off. run1 predates the frozen
RTL's skid-buffer change, so the next routed run must be built from commit 6c93e28 or later.

The landing checks (`make ci`) took 27 minutes in a dry run of `.ci/run` from a fresh clone: sign-off's
function checks with coverage and mutants (3.3), synthesis to placement with the floorplan check (about
22), the early sign-off run on the placed database (1) and the model checks. The reset and scan checks
added after that run take about 3 more. That is over the 20 minutes aimed at, within the 180 allowed.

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
| `make signoff` | the whole flow, then `signoff run signoff/ceq.toml --record` |
| `make vectors` | regenerate `tests/cases` from the model |

`build/` is a link to a folder outside the checkout, made by hand, so that a fresh clone builds from
committed files only.
