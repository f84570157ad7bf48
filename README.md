# rosewood-exseq

The exposure sequencer slice of a maskless direct-imaging controller. It turns pattern rows from the rasterizer into 64-mirror words for one quarter (256 columns) of a 1024x768 DMD, reading each mirror from the substrate row and column that the tilted array sees, with per-phase dose blanking and per-block column enables. It is one flat block in IHP SG13G2, with nine SRAMs on an L-shaped outline, signed off in two speed grades on one layout: 140 MHz (mode `func_140`) and 118 MHz (mode `func`). Derivative F is a separate part at 150 MHz with each window bank on two 256x64 macros. The specification, the interface, the integration notes and the release history are in `doc/`.

<img src="runs/route-11.png" width="420" alt="Routed layout of the A stepping, run route-11">

## Status: release 1.5

| configuration | what it is | layout: run, commit | verdict | verdict from |
|---|---|---|---|---|
| A `exseq_slice` | base stepping, 140 and 118 MHz | route-11, 8b39db7 (judged at 56273d3) | SIGNOFF PASS | clean-9, 3ec8d0b |
| B `exseq_slice_b` | extended-temperature stepping, an ECO on A | eco-b-6, 8b39db7 (judged at 56273d3) | SIGNOFF PASS | clean-9, 3ec8d0b |
| A1 `exseq_slice_a1` | metal revision 1 of A, BLANKED_WORDS holds at 65,535 | metal-a1-4, 3cb560d | SIGNOFF PASS | clean-9, 3ec8d0b |
| B1 `exseq_slice_b1` | metal revision 1 of B | metal-b1-4, 3cb560d | SIGNOFF PASS | clean-9, 3ec8d0b |
| F `exseq_slice_f` | window on sixteen 256x64 macros, 150 MHz, its own L | f-1, 14df66a | SIGNOFF OPEN, **not signed off** | clean-9, 3ec8d0b |

Clean-9 is one `make release` from a fresh clone with an empty build folder, A, B, A1 and B1 under the release bars and F without them. Its five final layouts equal, byte for byte, those of the whole runs named in the table, which were judged with the kit's extra DRC rules. Nothing that sign-off judges on A, B, A1 or B1 is open. F's cell area is open, and the weaknesses that stand are listed under Open items. Earlier releases are in *rosewood-exseq slice: release history*.

## Targets

Slack is at slow, 1.08 V, 125 C unless a corner is named.

| target | specification | A (route-11) | A1 (metal-a1-4) |
|---|---|---|---|
| cells (estimate) | about 30,000 | 30,156 after synthesis | A's cells (30,153 in the reference synthesis of the patched RTL) |
| frame time | 3,072 to 3,136 cycles | 3,072 | 3,072 |
| block request to first word | 9 cycles at most | 8 | 8 |
| core clock, 140 MHz grade (`func_140`) | 7.143 ns | +0.287 ns worst setup slack | +0.287 ns |
| core clock, 118 MHz grade (`func`) | 8.474 ns | +1.618 ns | +1.618 ns |
| setup at typical and fast, `func_140` | met | +1.732 / +2.063 ns | as A |
| hold at slow / typical / fast, 40 ps uncertainty, both grades | met | +0.327 / +0.154 / +0.066 ns | +0.327 / +0.154 / +0.066 ns |
| port budgets (raster 4.2, formatter 3.0, ring 22 ns) | met in both grades | met | met |
| maximum transition on core nets | 1.2 ns | 1.016 ns | as A |
| power on the workload at typical, at 140 MHz | at most 46.0 mW | 40.36 mW | 40.36 mW |
| power on the workload at typical, at 118 MHz | project's figure | 34.13 mW | not run |
| cell area | at most 850,000 um2 | 845,349 um2 | 845,349 um2 |
| hold buffers | under 8% of cell area | 1.87% (1,038 cells) | 1.87% |
| `clk_core` skew, share of insertion delay, at slow / typical / fast | 15% | 7.3% / 8.9% / 10.6% (0.115 ns at slow) | as A |
| `clk_core` mean insertion delay at slow | 1.79 ns | 1.582 ns | as A |
| memory tap lead at slow, share of insertion delay | 15% to 50% | 0.555 to 0.657 ns, 35% to 42% | as A |
| power recovery, setup slack kept on extraction | 0.36 ns | 380 cells, worst +0.640 ns | as A |
| clock, reset or tie nets flagged by the crosstalk step | none | none | none |
| starting utilization of the L | 52% | 51.9% at the floorplan | as A |
| die area (frozen outline's bounding box) | at most 4,455,600 um2 | 4,455,600 um2 | 4,455,600 um2 |
| static IR drop per rail | 3% | 0.087% at 40.4 mW | 0.087% at 40.4 mW |
| router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean |
| RTL line and branch coverage | 90% | 100% and 98.0% | 100% and 98.0% |
| mutants caught, all and control | 85% and 70% | 90% and 95% | 90% and 95% |
| spare groups, every register within | 100 um | 116 groups, 94.0 um (clean-9) | as A, 13 cells in use |
| cells added, moved, resized by the metal ECO | none | | 0, 0, 0 |

| target | specification | B (eco-b-6) | B1 (metal-b1-4) |
|---|---|---|---|
| setup at slow, `func_140` / `func` | met | +0.284 / +1.615 ns | +0.284 / +1.615 ns |
| hold with 60 ps uncertainty, slow / typical / fast | met | +0.307 / +0.135 / +0.046 ns | +0.307 / +0.135 / +0.046 ns |
| maximum transition on core nets | 0.8 ns | 0.740 ns | 0.740 ns |
| power on the workload at typical, at 140 MHz | at most 46.0 mW | 40.37 mW | 40.37 mW |
| cell area | at most 850,000 um2 | 846,042 um2 | 846,042 um2 |
| hold buffers | under 8% of cell area | 1.87% (1,038 cells) | 1.87% |
| `clk_core` skew and insertion delay at slow | 15% of insertion, 1.79 ns | 0.112 ns, 1.581 ns | as B |
| cells moved | at most 3% | 13 of 41,547 (0.031%) | 0 |
| cells added, moved, resized by the metal ECO | none | | 0, 0, 0 |
| clock, reset or tie nets flagged by the crosstalk step | none | none | none |
| equivalence | proved | to the frozen RTL | to the patched RTL |

| target | specification | F (f-1) |
|---|---|---|
| core clock (`func_150`), worst setup at slow | 6.667 ns | +0.297 ns, `fmt_req_block[1]` to `u_row_generator.credits[3]` |
| window read, worst bank | met | +0.707 ns (bank 7) |
| setup at typical and fast | met | +1.264 / +1.593 ns |
| hold with 60 ps uncertainty, slow / typical / fast | met | +0.321 / +0.160 / +0.064 ns |
| maximum transition on core nets | 0.8 ns | 0.667 ns |
| crossings and asynchronous inputs | 6.5 ns | met |
| cell area | at most 880,000 um2 | **897,912 um2, not met** (pending) |
| cells | at most 60,000 | 47,153 placed (31,473 after synthesis) |
| die area (bounding box) | at most 5,300,000 um2 | 5,160,000 um2 (2,000 x 2,580 um) |
| starting utilization of the L | 52% | 53.6% at the floorplan |
| power on the workload at typical, 6.667 ns | at most 46.0 mW | 44.99 mW |
| frame time, request latency | 3,072 to 3,136 cycles, at most 9 | 3,072, 8 |
| hold buffers | under 8% | 1.79% (1,259 cells) |
| `clk_core` mean insertion at slow | 1.79 ns | 1.647 ns |
| `clk_core` skew, share of insertion, slow / typical / fast | 15% | 8.1% / 7.0% / 10.4% |
| seventeen memory tap leads at slow, share of insertion | 15% to 50% | 0.588 to 0.800 ns, 36% to 49% |
| power recovery, setup slack kept on extraction | 0.33 ns | 1,351 cells, worst +0.592 ns |
| clock, reset or tie nets flagged by the crosstalk step | none | none |
| static IR drop per rail | 3% | 0.126% |
| spare groups, every register within | 100 um | 142 groups, 94.5 um |
| router violations, DRC, LVS | none | 0, 0, clean |
| equivalence | proved | F's placed netlist to F's RTL |
| back-to-back reads alternating halves | reached | 11 of 12 bench runs (half-select check, commit b152a56) |

Why the 0.8 ns limit binds through B's constraints, why only the 140 MHz power is signed off, how the two utilization figures differ and which branches stay uncovered: specification, section Verification and sign-off.

## Open items

- **F's cell area**: 897,912 um2 against at most 880,000 um2 (run f-1), the one row of `signoff/pending`; three attempts are in run record f-area. The excess comes from F's own cells and the placement repairs on its larger die, not from the 150 MHz clock or the 0.8 ns limit alone.
- A, B, A1 and B1: the window banks' tap leads, 0.555 to 0.657 ns, are under the 0.7 ns aim (run record route-11).
- F: the largest tap lead is 24 ps under half the insertion delay at slow and 14 ps at fast (run record f-1).
- F: the latency run never reads a bank back-to-back across its halves (specification, Derivative F, Half-select check).
- F: the views keep A's module name and must not share a library with A's (integration notes, Derivative F).
- Mutants 5, 10, 22 and 97 survive the bench, and their counterparts 6, 11, 23 and 97 on F (specification, Verification and sign-off).
- The gated clock branches are balanced by the tree builder alone (run record route-11).
- The crosstalk estimate's own threshold is not stated, so each net's margin to it is unknown (run record route-9).
- The 200 um stop on tie nets stands in for an estimate that passes over them and is not derived from a tie cell's hold (run record route-10).
- The chip must check metal density, the SRAMs' insides, the IR drop from its feed points and timing with crosstalk (integration notes, What the chip must check).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls |
| `make signoff` | rebuilds what changed in A, B, A1, B1 and F, runs the sign-off command on each, then the project's own checks |
| `make release` | the same under the release bars, F without them while its cell area is pending |
| `make views`, `views-b`, `views-a1`, `views-b1`, `views-f` | hand-off views of each configuration (integration notes, Hand-off views) |

The other targets are in the specification, section Verification and sign-off, Build targets.

## Tools

- `signoff` 1.6d, the sign-off command, which judges every level; only SIGNOFF PASS is signed off.
- Synthesis, the router, the simulator and the equivalence checker, with their versions and the step each runs: see `tools/README.rst`.
- OpenROAD (pictures), KLayout 0.30, Verilator 5.046, Yosys 0.69, Python 3.11.
- The IHP SG13G2 kit in `$PDK_ROOT` and the flow scripts' platform folder in `$FLOW_HOME` (its LEF and Liberty copies, which sign-off reads too).

## Contents

| folder | what |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated bench cases |
| `constraints/` | SDC for the functional modes (one file, the period a variable) and the scan shift mode; B's and F's in folders of their own |
| `flow/` | layout stages in OpenROAD Tcl |
| `tools/` | tool command lines, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of A, B, A1, B1 and F, locked limits, the 118 MHz power figure's configuration, the pending list |
| `eco/` | the B stepping's ECO, metal revision 1 (patch, ECO script) and their make rules |
| `derivative/` | derivative F: bank wrapper, design description, make rules, half-select monitor and checks |
| `scripts/` | floorplan check, own checks (X after reset, scan flush, hold share, clock arrival and limits, reset distribution, spare reach, routing rules, held wires, congestion by region, net neighbours), CI sequence |
| `tests/` | benches and bad inputs of the own checks |
| `doc/` | specification, interface, design review, integration notes, release history |
| `runs/` | run table, run records and pictures |
