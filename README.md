# rosewood-exseq

The exposure sequencer slice of a maskless direct-imaging controller. It turns
pattern rows from the rasterizer into 64-mirror words for one quarter (256
columns) of a 1024x768 DMD, reading each mirror from the substrate row and
column that the tilted array sees, with per-phase dose blanking and per-block
column enables. It is one flat block in IHP SG13G2 at 118 MHz, with nine
SRAMs on an L-shaped outline. The specification is in `doc/`.

![Routed layout, run route-7](runs/route-7.png)

**Status: release 1.0, commit 6e346e0 (tag `v1.0`).** One `make release` (that is,
`make signoff` with the release bars) from a fresh clone with an empty build
folder, run clean-2 on commit 6e346e0, rebuilt both steppings and ended in
SIGNOFF PASS for each: the A stepping (`exseq_slice`) and the B stepping
(`exseq_slice_b`, an ECO script on the routed A database). The equivalence
jobs and the project's own checks passed on both layouts. Nothing is open in
`signoff/pending` or `tb/pending`. The release bars leave out the kit's extra
DRC rules at this size; the whole runs with those rules, route-7 and
eco-b-2 on commit 6e1a550, passed as well and gave the same figures.

Closed in release 1.0: the bench run `wrap` crosses the 4,096-row wrap, the
RTL reads no array past its end and the equivalence jobs use the strict x
setting, the integration notes list what the chip must check, and the locked
limits hold the frozen outline's bounding box as a goal. Open: nothing that
sign-off judges. Not checked by this block, and listed for the chip in the
integration notes: metal density, the SRAMs' insides, the IR drop from the
chip's real feed points, and crosstalk.

## Targets

Figures are those of run clean-2 (commit 6e346e0), which equal those of
route-7 and eco-b-2.

| target | specification | measured |
|---|---|---|
| cells (estimate) | about 30,000 | 29,956 after synthesis |
| frame time | 3,072 to 3,136 cycles | 3,072 (bench workload) |
| block request to first word | 9 cycles at most | 8 (bench latency) |
| core clock at slow, 1.08 V, 125 C | 8.474 ns | +1.566 ns worst setup slack |
| setup at typical and fast | met | +3.04 / +3.39 ns |
| hold at slow / typical / fast, 40 ps uncertainty | met | +0.178 / +0.114 / +0.071 ns |
| port budgets (raster 4.2, formatter 3.0, ring 22 ns) | met | met (sdc, slack and clocks checks) |
| maximum transition on core nets | 1.2 ns | met (electrical check) |
| hold buffers | under 8% of cell area | 1.31% (720 cells) |
| starting utilization of the L | 52% | 52.0% at the floorplan |
| die area (frozen outline's bounding box) | at most 4,455,600 um2 | 4,455,600 um2 |
| static IR drop per rail | 3% | 0.065% at 54.2 mW, fed over the TopMetal1 pins |
| router violations, DRC, LVS | none | 0, 0, clean |
| RTL line and branch coverage | 90% | 100% and 98.9% |
| mutants caught, all and control | 85% and 70% | 90% and 95% |

B stepping targets, from the same run:

| target | specification | measured |
|---|---|---|
| hold with 60 ps uncertainty, fast / slow | met | +0.071 / +0.240 ns |
| maximum transition on core nets | 0.8 ns | 0.750 ns worst (0 pins over 0.8) |
| setup at slow | met | +1.571 ns |
| hold buffers | under 8% of cell area | 1.41% (834 cells) |
| cells moved | at most 3% | 20 of 44,976 (0.044%) |
| equivalence to the frozen RTL | proved | proved (equivalence job and sign-off's rtl check) |

The 0.8 ns limit binds through the B stepping's constraints, which the
sign-off's electrical check reads: the locked limits file already sets the
transition key, and an included file can't set it again.

The sign-off command's own utilisation figure (48.2%) counts the notch in
the core area; the L's utilization is the project's floorplan check. Of the
four branches that the bench leaves uncovered, three are the out-of-range
arms of the index guards in the raster writer and the output FIFO, which no
legal input reaches, and one is the reset synchronizers' test-mode bypass.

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
sign-off command on each and then the project's checks, and `make release`,
the same under the release bars. A stage runs again only when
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
