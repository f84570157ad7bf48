# rosewood-exseq

The exposure sequencer slice of a maskless direct-imaging controller. It turns
pattern rows from the rasterizer into 64-mirror words for one quarter (256
columns) of a 1024x768 DMD, reading each mirror from the substrate row and
column that the tilted array sees, with per-phase dose blanking and per-block
column enables. It is one flat block in IHP SG13G2 at 118 MHz, with nine
SRAMs on an L-shaped outline. The specification is in `doc/`.

![Routed layout, run route-3](runs/route-3.png)

**Status: both steppings sign off.** The whole sign-off run of the A
stepping (run route-3, commit d235b4b, RTL frozen at 775435c) and that of
the B stepping (run eco-b-1, commit d34505a, an ECO script on the routed A
database) each end in SIGNOFF PASS, with the kit's extra DRC rules, and the
project's own checks pass on both layouts. `make signoff` in a fresh clone
with no build folder (run clean-1) rebuilt the A stepping and signed it off
again with the same figures; its B part, about 40 more minutes, has not yet
run to the end from a clean checkout. Nothing is open in `signoff/pending` or
`tb/pending`.

## Targets

Figures from sign-off are those of run route-3 unless marked.

| target | specification | measured | run, commit |
|---|---|---|---|
| cells (estimate) | about 30,000 | 30,324 after synthesis | route-3, 775435c |
| frame time | 3,072 to 3,136 cycles | 3,072 | bench workload, 775435c |
| block request to first word | 9 cycles at most | 8 | bench latency, 775435c |
| core clock at slow, 1.08 V, 125 C | 8.474 ns | +1.504 ns worst setup slack | route-3, d235b4b |
| setup at typical and fast | met | +3.00 / +3.35 ns | route-3, d235b4b |
| hold at slow / typical / fast, 40 ps uncertainty | met | +0.20 / +0.10 / +0.044 ns | route-3, d235b4b |
| port budgets (raster 4.2, formatter 3.0, ring 22 ns) | met | met (sdc, slack and clocks checks) | route-3, d235b4b |
| maximum transition on core nets | 1.2 ns | met (electrical check) | route-3, d235b4b |
| hold buffers | under 8% of cell area | 1.46% (860 cells) | route-3, d235b4b |
| starting utilization of the L | 52% | 52.0% at the floorplan | route-3, d235b4b |
| static IR drop per rail | 3% | 0.08% at 54.0 mW, fed over the TopMetal1 pins | route-3, d235b4b |
| router violations, DRC, LVS | none | 0, 0, clean | route-3, d235b4b |
| RTL line and branch coverage | 90% | 100% and 99.7% | bench, 775435c |
| mutants caught, all and control | 85% and 70% | 90% and 95% | bench, 775435c |

B stepping targets, from run eco-b-1 (commit d34505a):

| target | specification | measured |
|---|---|---|
| hold with 60 ps uncertainty, fast / slow | met | +0.055 / +0.224 ns |
| maximum transition on core nets | 0.8 ns | 0.65 ns worst (0 pins over 0.8) |
| setup at slow | met | +1.53 ns |
| hold buffers | under 8% of cell area | 1.57% (986 cells) |
| cells moved | at most 3% | 22 of 40,952 (0.054%) |
| equivalence to the frozen RTL | proved | proved (equivalence job and sign-off's rtl check) |

The 0.8 ns limit binds through the B stepping's constraints, which the
sign-off's electrical check reads: the locked limits file already sets the
transition key, and an included file can't set it again.

The sign-off command's own utilisation figure (47.5%) counts the notch in
the core area; the L's utilization is the project's floorplan check.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off front end (lock, design, bench, coverage, mutants), the
flow through global placement with its checks and the equivalence proof of
the placed netlist, and the early sign-off on the placed layout. Other
targets: `make synth`, `make floorplan`, `make place`, `make route`,
`make views` (hand-off views), `make checks` (the project's own checks on the
final layout), `make eco-b` and `make views-b` (the B stepping), and
`make signoff`, which rebuilds what changed in both steppings, runs the
sign-off command on each and then the project's checks. A stage runs again only when
the content of its inputs changes. `build/` may be a link to a cache
folder; it is never committed.

## Tools

- `signoff` 1.6d, the sign-off command, which judges every level; only
  SIGNOFF PASS is signed off.
- Synthesis, the router, the simulator and the equivalence checker, with
  their versions and the step each runs: see `tools/README.rst`.
- OpenROAD (pictures), KLayout, Verilator 5, Yosys, Python 3.11.
- The IHP SG13G2 kit in `$PDK_ROOT` and the flow scripts' platform folder in
  `$FLOW_HOME` (its LEF and Liberty copies, which sign-off reads too).

## Contents

| folder | what |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated bench cases |
| `constraints/` | SDC for the functional and the scan shift mode |
| `flow/` | layout stages in OpenROAD Tcl |
| `tools/` | tool command lines, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of both steppings, locked limits |
| `eco/` | the B stepping's ECO script and its make rules |
| `scripts/` | floorplan check, own checks (X after reset, scan flush, hold share, clock arrival), CI sequence |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and pictures |
