# rosewood-exseq

The exposure sequencer slice of a maskless direct-imaging controller. It turns
pattern rows from the rasterizer into 64-mirror words for one quarter (256
columns) of a 1024x768 DMD, reading each mirror from the substrate row and
column that the tilted array sees, with per-phase dose blanking and per-block
column enables. It is one flat block in IHP SG13G2 at 118 MHz, with nine
SRAMs on an L-shaped outline. The specification is in `doc/`.

![Routed layout of the A stepping, run route-10](runs/route-10.png)

**Status: release 1.3.** Whole sign-off runs with the kit's extra DRC rules
on the four configurations (route-10, eco-b-5, metal-a1-3 and metal-b1-3,
built at commit 9b50993) ended in SIGNOFF PASS for each: the A stepping
(`exseq_slice`), the B stepping (`exseq_slice_b`, an ECO on the routed A
database), and metal revision 1 of each, A1 (`exseq_slice_a1`) and B1
(`exseq_slice_b1`), in which BLANKED_WORDS holds at 65,535 instead of
wrapping. They recorded the figures in `runs/signoff.csv`, and the
equivalence jobs and the project's own checks passed on all four layouts.
Nothing is open in `signoff/pending` or `tb/pending`. One `make release`
(that is, `make signoff` with the release bars) from a fresh clone of commit
2098c69 with an empty build folder, run clean-5, ended in SIGNOFF PASS for
each of the four, with the same figures (`runs/clean-5.rst`). Releases 1.0
(commit 6e346e0), 1.1 (commit ed17e31) and 1.2 (commit 6bf3a74) stay
buildable from their commits.

Closed in release 1.3 (run record route-10, against release 1.2's clean-4):

- Power on the workload at typical is 33.6 mW on A and B, against 54.1 mW
  and a goal of 46.0 mW. A bank of the window is read only when the word
  takes a mirror from it, 2.25 reads an issued word instead of 4, with the
  writer's four-bank pattern and every port's timing unchanged. The 776 bad
  flags (13 gates of 64 slots) and the 12 FIFO registers (one gate each) sit
  behind clock gates; the four status counters stay on the free-running
  clock.
- Cell area is 844,930 um2 on A and 845,997 um2 on B, against 885,366 um2
  and a goal of 850,000 um2. Near tied pins share one held tie cell (8 pins
  within 50 um): 1,227 tie cells instead of 7,123. Combinational cells with
  slack to spare are sized down after the last repair, within B's
  transition limit and its ECO's margin.
- The crosstalk step flags no clock, reset or tie net on the four layouts.
  Tie nets into reset, set and memory pins are in its reset class, and
  since the router's estimate passes over tie nets, it also stops on such a
  net with over 200 um of routed wire. Reset tree buffers are held at their
  planned places through the second placement.
- The new `bad_groups` bench case puts bad rows into every group of bad
  flags, where the locked cases left mutants of the per-group flag logic
  alive. Sign-off takes twelve bench runs at most, so it took the place of
  the stalls case's second seed, which now runs in the read-count check on
  the RTL and in CI. The read-count check holds every issued word's bank
  reads to the enable rule.

Open: nothing that sign-off judges. Not checked by this block, and listed
for the chip in the integration notes: metal density, the SRAMs' insides,
the IR drop from the chip's real feed points, and a timing analysis with
crosstalk. The crosstalk estimate's own threshold is not stated, so how far
each net stands below it is unknown, and the 200 um limit on tie nets
stands in for an estimate that passes over them without a measured margin.
Skew at fast is 14.5% of the insertion delay against a 15% limit. Mutants
5, 10 and 22 (registers never reset but flushed before use) and 97 (the
status request held one cycle longer, within its bound) survive the bench;
mutants that only add bank reads are set aside by sign-off as reads that
no output uses, and the read-count check is their test.

## Targets

Figures are those of the whole runs route-10, eco-b-5, metal-a1-3 and
metal-b1-3 (built at commit 9b50993), which run clean-5 (commit 2098c69)
gave again under the release bars; run record route-10 compares them with
release 1.2.

| target | specification | A | A1 |
|---|---|---|---|
| cells (estimate) | about 30,000 | 30,150 after synthesis | A's cells (30,153 in the reference synthesis of the patched RTL) |
| frame time | 3,072 to 3,136 cycles | 3,072 | 3,072 |
| block request to first word | 9 cycles at most | 8 | 8 |
| core clock at slow, 1.08 V, 125 C | 8.474 ns | +1.137 ns worst setup slack | +1.137 ns |
| setup at slow after power recovery | at least +0.85 ns | +1.137 ns | +1.137 ns |
| setup at typical and fast | met | +2.710 / +3.374 ns | +2.710 / +3.374 ns |
| hold at slow / typical / fast, 40 ps uncertainty | met | +0.202 / +0.146 / +0.051 ns | +0.202 / +0.146 / +0.051 ns |
| port budgets (raster 4.2, formatter 3.0, ring 22 ns) | met | met | met |
| maximum transition on core nets | 1.2 ns | 1.111 ns | 1.111 ns |
| power on the workload at typical | at most 46.0 mW | 33.63 mW | 33.63 mW |
| cell area | at most 850,000 um2 | 844,930 um2 | 844,930 um2 |
| hold buffers | under 8% of cell area | 2.36% (1,377 cells) | 2.36% |
| `clk_core` skew, share of insertion delay, at slow / typical / fast | 15% | 13.7% / 13.2% / 14.5% (0.229 ns at slow) | as A |
| `clk_core` mean insertion delay at slow | 2.2 ns | 1.670 ns | 1.670 ns |
| memory tap lead at slow, share of insertion delay | 15% to 50% | 0.435 to 0.669 ns, 26% to 40% | as A |
| clock, reset or tie nets flagged by the crosstalk step | none | none | none |
| starting utilization of the L | 52% | 52.0% at the floorplan | as A |
| die area (frozen outline's bounding box) | at most 4,455,600 um2 | 4,455,600 um2 | 4,455,600 um2 |
| static IR drop per rail | 3% | 0.052% at 33.6 mW | 0.052% at 33.6 mW |
| router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean |
| RTL line and branch coverage | 90% | 100% and 98.0% | 100% and 98.0% |
| mutants caught, all and control | 85% and 70% | 90% and 95% | 90% and 95% |
| spare groups, every register within | 100 um | 116 groups, 94.0 um | as A, 13 cells in use |
| cells added, moved, resized by the metal ECO | none | | 0, 0, 0 |

| target | specification | B | B1 |
|---|---|---|---|
| hold with 60 ps uncertainty, fast / slow | met | +0.035 / +0.290 ns | +0.035 / +0.290 ns |
| maximum transition on core nets | 0.8 ns | 0.760 ns | 0.760 ns |
| setup at slow | at least +0.85 ns | +1.139 ns | +1.139 ns |
| power on the workload at typical | at most 46.0 mW | 33.65 mW | 33.65 mW |
| cell area | at most 850,000 um2 | 845,997 um2 | 845,997 um2 |
| hold buffers | under 8% of cell area | 2.40% (1,415 cells) | 2.40% |
| `clk_core` skew and insertion delay at slow | 15% of insertion, 2.2 ns | 0.226 ns, 1.670 ns | 0.226 ns, 1.670 ns |
| cells moved | at most 3% | 14 of 41,527 (0.034%) | 0 |
| cells added, moved, resized by the metal ECO | none | | 0, 0, 0 |
| clock, reset or tie nets flagged by the crosstalk step | none | none | none |
| equivalence | proved | to the frozen RTL | to the patched RTL |

A1 and B1 keep the base layers, ports, pins, pin order, outline, clock tree
and TopMetal1 grid of A and B, which sign-off's frozen check confirms. The
0.8 ns limit of B and B1 binds through their constraints, which sign-off's
electrical check reads: the locked limits file already sets the transition
key, and an included file can't set it again.

The sign-off command's own utilisation figure counts the notch in the core
area; the L's utilization is the project's floorplan check. The bench
leaves seven branches uncovered: three out-of-range arms of the index
guards in the raster writer and the output FIFO, which no legal input
reaches, the reset synchronizers' test-mode bypass, and the false arm of
the load condition inside the FIFO entries, the FIFO output register and
the bad flag groups, whose gates open only when that condition holds.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off front end (lock, design, bench, coverage, mutants), the
flow through global placement with its checks and the equivalence proof of
the placed netlist, the X-after-reset and scan flush checks, the spare
registers' skips each seen to fail on a register that is not a spare, the
read-count check of every bench run (with the second stalls seed, which
sign-off's twelve runs leave out) and its two bad copies, the
bench run that holds the saturation case on the base RTL and on the
revision 1 copy (and the base RTL failing the revision 1 expectations), the
A layout to its final stage with the crosstalk estimate, the ruled-list
comparison and its bad copy, the estimate stopping the base flow, the B
stepping's ECO and the metal ECO on a weakened reset tree and on a long
shared tie net, and the early
sign-off on the placed layout. A1 and B1 are judged by `make signoff` alone.
Other targets: `make synth`, `make floorplan`, `make place`, `make route`,
`make final`, `make views` (hand-off views), `make checks` (the project's
own checks on the final layout), `make checks-selftest` (each of those
checks failing on a bad input), `make ruled-list` and `make congestion`
(routing rules across the four layouts, global-route demand by region),
`make crosstalk-bad`, `make read-count`, `make gate-share` and `make
cell-area` (bank reads, gate open shares and cell area by class for the
run records), `make eco-b` and `make views-b` (the B stepping),
`make revision1` (the patched copy), `make eco-a1`, `make eco-b1`, `make
views-a1`, `make views-b1`, `make xprop-rev1` and `make equiv-a1-bad`
(metal revision 1), and `make signoff`, which rebuilds what changed in all
four configurations, runs the sign-off command on each and then the
project's checks, and `make release`, the same under the release bars. A
stage runs again only when the content of its inputs changes. `build/` may
be a link to a cache folder; it is never committed.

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
| `signoff/` | sign-off configurations of A, B, A1 and B1, locked limits |
| `eco/` | the B stepping's ECO, metal revision 1 (patch, ECO script) and their make rules |
| `scripts/` | floorplan check, own checks (X after reset, scan flush, hold share, clock arrival and limits, reset distribution, spare reach, routing rules, held wires, congestion by region, net neighbours), CI sequence |
| `tests/` | benches and bad inputs of the own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and pictures |
