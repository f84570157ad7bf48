# rosewood-exseq

The exposure sequencer slice of a maskless direct-imaging controller. It turns pattern rows from the rasterizer into 64-mirror words for one quarter (256 columns) of a 1024x768 DMD, reading each mirror from the substrate row and column that the tilted array sees, with per-phase dose blanking and per-block column enables. It is one flat block in IHP SG13G2, with nine SRAMs on an L-shaped outline, signed off in two speed grades on one layout: 140 MHz (mode `func_140`) and 118 MHz (mode `func`). Derivative F is a separate part at 150 MHz with each window bank on two 256x64 macros. The specification, the interface, the integration notes and the release history are in `doc/`.

<img src="runs/route-12.png" width="420" alt="Routed layout of the A stepping, run route-12">

## Status: release 1.6

| configuration | what it is | layout: run, commit | verdict | verdict from |
|---|---|---|---|---|
| A `exseq_slice` | base stepping, 140 and 118 MHz | route-12, 93a22a6 | SIGNOFF PASS | clean-10, d14fea2 |
| B `exseq_slice_b` | extended-temperature stepping, an ECO on A | eco-b-7, 93a22a6 | SIGNOFF PASS | clean-10, d14fea2 |
| A1 `exseq_slice_a1` | metal revision 1 of A, BLANKED_WORDS holds at 65,535 | metal-a1-5, 93a22a6 | SIGNOFF PASS | clean-10, d14fea2 |
| B1 `exseq_slice_b1` | metal revision 1 of B | metal-b1-5, 93a22a6 | SIGNOFF PASS | clean-10, d14fea2 |
| F `exseq_slice_f` | window on sixteen 256x64 macros, 150 MHz, its own L | f-5, 93a22a6 | SIGNOFF OPEN, **not signed off** | clean-10, d14fea2 |

Release 1.6 makes a reset of one domain hold the other domain's side of the transfers at that side's own clock edges, so that no transfer copies a mix of old and cleared bits, and lays out every configuration again. Clean-10 is one `make release` from a fresh clone with an empty build folder, A, B, A1 and B1 under the release bars and F without them. Its five final layouts equal, byte for byte, those of the whole runs named in the table, and its record checks found every figure equal. The whole runs named in the table were judged with the kit's extra DRC rules. Nothing that sign-off judges on A, B, A1 or B1 is open. F's cell area is open, and the weaknesses that stand are listed under Open items. Earlier releases are in *rosewood-exseq slice: release history*.

## Targets

Slack is at slow, 1.08 V, 125 C unless a corner is named.

| target | specification | A (route-12) | A1 (metal-a1-5) |
|---|---|---|---|
| cells (estimate) | about 30,000 | 30,229 after synthesis | A's cells (30,218 in the reference synthesis of the patched RTL) |
| frame time | 3,072 to 3,136 cycles | 3,072 | 3,072 |
| block request to first word | 9 cycles at most | 8 | 8 |
| core clock, 140 MHz grade (`func_140`) | 7.143 ns | +0.218 ns worst setup slack | +0.218 ns |
| core clock, 118 MHz grade (`func`) | 8.474 ns | +1.549 ns | +1.549 ns |
| setup at typical and fast, `func_140` | met | +1.755 / +2.081 ns | as A |
| hold at slow / typical / fast, 40 ps uncertainty, both grades | met | +0.205 / +0.145 / +0.077 ns | +0.205 / +0.145 / +0.077 ns |
| port budgets (raster 4.2, formatter 3.0, ring 22 ns) | met in both grades | met | met |
| maximum transition on core nets | 1.2 ns | 0.975 ns | as A |
| power on the workload at typical, at 140 MHz | at most 46.0 mW | 40.06 mW | 40.06 mW |
| power on the workload at typical, at 118 MHz | project's figure | 33.88 mW | not run |
| cell area | at most 850,000 um2 | 848,504 um2 | 848,504 um2 |
| hold buffers | under 8% of cell area | 1.74% (996 cells) | 1.74% |
| `clk_core` skew, share of insertion delay, at slow / typical / fast | 15% | 10.4% / 10.9% / 9.7% (0.168 ns at slow) | as A |
| `clk_core` mean insertion delay at slow | 1.79 ns | 1.621 ns | as A |
| memory tap lead at slow, share of insertion delay | 15% to 50% | 0.519 to 0.702 ns, 32% to 43% | as A |
| power recovery, setup slack kept on extraction | 0.36 ns | 254 cells, worst +0.677 ns | as A |
| clock, reset or tie nets flagged by the crosstalk step | none | none | none |
| starting utilization of the L | 52% | 51.9% at the floorplan | as A |
| die area (frozen outline's bounding box) | at most 4,455,600 um2 | 4,455,600 um2 | 4,455,600 um2 |
| static IR drop per rail | 3% | 0.127% at 40.1 mW | 0.127% at 40.1 mW |
| router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean |
| RTL line and branch coverage | 90% | 100% and 98.1% | 100% and 98.1% |
| mutants caught, all and control | 85% and 70% | 90% and 95% | 90% and 95% |
| spare groups, every register within | 100 um | 116 groups, 94.0 um | as A, 13 cells in use |
| cells added, moved, resized by the metal ECO | none | | 0, 0, 0 |
| no register loads across reset domains (own check) | none but the reset synchronizer | 1 allowed crossing | not run |

| target | specification | B (eco-b-7) | B1 (metal-b1-5) |
|---|---|---|---|
| setup at slow, `func_140` / `func` | met | +0.209 / +1.540 ns | +0.209 / +1.540 ns |
| hold with 60 ps uncertainty, slow / typical / fast | met | +0.273 / +0.144 / +0.057 ns | +0.273 / +0.144 / +0.057 ns |
| maximum transition on core nets | 0.8 ns | 0.711 ns | 0.711 ns |
| power on the workload at typical, at 140 MHz | at most 46.0 mW | 40.10 mW | 40.10 mW |
| cell area | at most 850,000 um2 | 849,459 um2 | 849,459 um2 |
| hold buffers | under 8% of cell area | 1.76% (1,015 cells) | as B |
| `clk_core` skew and insertion delay at slow | 15% of insertion, 1.79 ns | 0.167 ns, 1.622 ns | as B |
| cells moved | at most 3% | 16 of 42,370 (0.038%) | 0 |
| cells added, moved, resized by the metal ECO | none | | 0, 0, 0 |
| clock, reset or tie nets flagged by the crosstalk step | none | none | none |
| equivalence | proved | to the frozen RTL | to the patched RTL |

| target | specification | F (f-5) |
|---|---|---|
| core clock (`func_150`), worst setup at slow | 6.667 ns | +0.510 ns, `fmt_ready` to `u_output_fifo.fmt_data[58]` |
| setup at typical and fast | met | +1.319 / +1.625 ns |
| hold with 60 ps uncertainty, slow / typical / fast | met | +0.170 / +0.121 / +0.070 ns |
| maximum transition on core nets | 0.8 ns | 0.759 ns |
| memory clock pin transition at fast | 0.38 ns (the memory's) | 0.229 ns |
| crossings and asynchronous inputs | 6.5 ns | met |
| cell area | at most 880,000 um2 | **894,990 um2, not met** (pending) |
| cells | at most 60,000 | 47,069 placed (31,584 after synthesis) |
| die area (bounding box) | at most 5,300,000 um2 | 5,160,000 um2 (2,000 x 2,580 um) |
| starting utilization of the L | 52% | 53.6% at the floorplan |
| power on the workload at typical, 6.667 ns | at most 46.0 mW | 44.70 mW |
| frame time, request latency | 3,072 to 3,136 cycles, at most 9 | 3,072, 8 |
| hold buffers | under 8% | 2.07% (1,365 cells) |
| `clk_core` mean insertion at slow | 1.79 ns | 1.676 ns |
| `clk_core` skew, share of insertion, slow / typical / fast | 15% | 8.5% / 8.5% / 8.8% |
| window memory tap leads at slow, share of insertion | 15% to 50% | 0.445 to 0.647 ns, 27% to 39% |
| power recovery, setup slack kept on extraction | 0.33 ns | 1,431 cells, worst +0.582 ns |
| clock, reset or tie nets flagged by the crosstalk step | none | none |
| static IR drop per rail | 3% | 0.225% |
| spare groups, every register within | 100 um | 142 groups, 96.7 um |
| router violations, DRC, LVS | none | 0, 0, clean |
| equivalence | proved | F's placed netlist to F's RTL |
| back-to-back reads alternating halves | reached | 11 of 12 bench runs (half-select check) |

Why the 0.8 ns limit binds through B's constraints, why only the 140 MHz power is signed off, how the two utilization figures differ and which branches stay uncovered: specification, section Verification and sign-off.

## Open items

- **F's cell area**: 894,990 um2 against at most 880,000 um2 (run f-5), the one row of `signoff/pending`; three attempts are in run record f-area. The excess comes from F's own cells and the placement repairs on its larger die, not from the 150 MHz clock or the 0.8 ns limit alone.
- A and B meet the 850,000 um2 cell area by 1,496 and 541 um2 (run record route-12).
- Routed tap leads come out 0.1 ns below to 0.13 ns above the tap trial's estimate; the 0.62 ns aim leaves A at 43% of the insertion delay at most (run record route-12).
- F: the flow's extraction puts a long tap wire at a third of sign-off's resistance, and the 500 um repeater reach comes from one layout's slews (run record f-5).
- The reset-edge bench cannot show a mix of bits in a zero-delay simulation, so the reset-domain check on the synthesized netlist is the test of the transfer resets; it does not run on the metal revision 1 netlists (run record route-12).
- F: the latency run never reads a bank back-to-back across its halves (specification, Derivative F, Half-select check).
- F: the views keep A's module name and must not share a library with A's (integration notes, Derivative F).
- Mutants 6, 12, 22 and 104 survive the bench, and their counterparts 7, 13, 23 and 104 on F; 12 changes the test-mode bypass, which the bench never runs (specification, Verification and sign-off).
- The gated clock branches are balanced by the tree builder alone (run record route-11).
- The final layouts' pictures are rendered by hand from each final DEF, not by `make`.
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
| `scripts/` | floorplan check, own checks (X after reset, scan flush, hold share, clock arrival and limits, reset distribution, reset domains, spare reach, routing rules, held wires, congestion by region, net neighbours), the writer of `runs/signoff.csv`, CI sequence |
| `tests/` | benches (among them the reset-edge bench) and bad inputs of the own checks |
| `doc/` | specification, interface, design review, integration notes, release history |
| `runs/` | run table, run records and pictures |
