# rosewood-exseq

The exposure sequencer slice of a maskless direct-imaging controller. It turns
pattern rows from the rasterizer into 64-mirror words for one quarter (256
columns) of a 1024x768 DMD, reading each mirror from the substrate row and
column that the tilted array sees, with per-phase dose blanking and per-block
column enables. It is one flat block in IHP SG13G2 at 118 MHz, with nine
SRAMs on an L-shaped outline. The specification is in `doc/`.

![Placed layout](runs/place-1.png)

**Status: not signed off.** The design is placed; the clock tree, routing and
the whole sign-off run are open. Every open item stands in `signoff/pending`
or `tb/pending`.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| cells (estimate) | about 30,000 | 30,055 after synthesis | synth-1, faeff93 |
| frame time | 3,072 to 3,136 cycles | 3,072 | bench workload, 11a5af1 |
| block request to first word | 9 cycles at most | 8 | bench latency, 11a5af1 |
| core clock at slow, 1.08 V, 125 C | 8.474 ns | +0.63 ns setup slack, ideal clocks | place-1, 27767e5 |
| hold, fast and slow | 0.04 ns uncertainty | -0.27 / -0.66 ns before the clock tree | place-1, 27767e5 |
| starting utilization | 52% | 52.0% at the floorplan | place-1, 27767e5 |
| maximum transition | 1.2 ns | not yet measured | |
| hold buffers | under 8% of cell area | not yet measured | |
| static IR drop | 3% per rail | not yet measured | |
| RTL line and branch coverage | 90% | 100% and 99.7% | bench, 11a5af1 |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off front end (lock, design, bench, coverage, mutants), the
flow through global placement with its checks and the equivalence proof of
the placed netlist, and the early sign-off on the placed layout. Other
targets: `make synth`, `make floorplan`, `make place`. A stage runs again only
when the content of its inputs changes. `build/` may be a link to a cache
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
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | floorplan check and CI sequence |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and pictures |
