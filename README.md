# Ecossaise-CEQ

Ecossaise-CEQ is the DTMB mobile channel tracker and banded equalizer of a vehicular digital-TV
demodulator. It correlates each PN420 frame head with the 255-chip m-sequence, interpolates the channel
between the heads bracketing each frame body, builds a per-carrier MMSE weight and slope term, and runs
four decision-directed passes of intercarrier-interference cancellation over the 3,780 carriers before
streaming symbols with channel state to the demapper. It is one flat block, `ceq`, on IHP SG13G2 at
90 MHz, with ten SRAM macros.

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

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
