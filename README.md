# rosewood-exseq

The exposure sequencer slice of a maskless direct-imaging controller. It turns
pattern rows from the rasterizer into 64-mirror words for one quarter (256
columns) of a 1024x768 DMD, reading each mirror from the substrate row and
column that the tilted array sees, with per-phase dose blanking and per-block
column enables. It is one flat block in IHP SG13G2, with nine
SRAMs on an L-shaped outline, signed off in two speed grades on one layout:
140 MHz (mode `func_140`) and 118 MHz (mode `func`). Derivative F, a part of
its own, runs at 150 MHz with each window bank on two 256x64 macros on a
taller L; it is not signed off (see Derivative F below). The specification
is in `doc/`.

![Routed layout of the A stepping, run route-11](runs/route-11.png)

**Status: release 1.5.** A, B, A1 and B1 are release 1.4's, unchanged. Whole sign-off runs with the kit's extra DRC rules
on the four configurations (route-11 and eco-b-6, built from the flow of
commit 8b39db7 and judged at commit 56273d3, and metal-a1-4 and metal-b1-4,
built on them by metal revision 1's ECO of commit 3cb560d and judged there)
ended in SIGNOFF PASS for each:
the A stepping (`exseq_slice`), the B stepping (`exseq_slice_b`, an ECO on
the routed A database), and metal revision 1 of each, A1 (`exseq_slice_a1`)
and B1 (`exseq_slice_b1`), in which BLANKED_WORDS holds at 65,535 instead
of wrapping. Each judged both functional modes, `func_140` at 7.143 ns
first, and recorded its figures in `runs/signoff.csv`. Nothing of A, B, A1
or B1 is open. The project's one list of open items is `signoff/pending`
(sign-off accepts a single list, so the empty `tb/pending` of earlier
releases is gone), and its one row is F's cell area. One `make release` from a fresh clone of commit 3ec8d0b with an empty
build folder, run clean-9, ended in SIGNOFF PASS for each of the four
under the release bars and SIGNOFF OPEN for F (its cell area pending), on
layouts equal byte for byte to the whole runs' (`runs/clean-9.rst`).
Releases 1.0 (commit 6e346e0),
1.1 (commit ed17e31), 1.2 (commit 6bf3a74), 1.3 (commit 0bc2964) and 1.4
(commit 069ec6b, whose layouts run clean-6 rebuilt from dc1149b, after which only documents changed) stay buildable from their commits; release 1.3's sign-off under its own limits
is run clean-5.

Closed in release 1.4 (run record route-11, against release 1.3's
clean-5):

- The 140 MHz grade: setup at slow +0.287 ns on A and +0.284 ns on B in
  `func_140` (+1.618 and +1.615 ns in `func`), where release 1.3's layouts
  failed by 0.194 and 0.192 ns. Release 1.3's worst path was `fmt_ready`
  through the FIFO's pop logic to its output register; the repairs now
  size it for 7.143 ns. The worst path of both grades is the window read
  of bank 7.
- Memory taps: each tap sits beside the driver of the tree net it taps
  and drives its memory's wire itself. The window banks lead their
  registers by 0.555 to 0.657 ns at slow. `clk_core` skew is 7.3% / 8.9% /
  10.6% of the mean insertion delay at slow, typical and fast (13.7% to
  14.5% in release 1.3), and the mean insertion delay 1.582 ns at slow,
  under a quarter of the faster period.
- Power on the workload at typical is 40.36 mW at 140 MHz, against the
  46.0 mW goal, and 34.13 mW at 118 MHz (the project's own figure).
  Cell area is 845,349 um2 on A and 846,042 um2 on B.
- Power recovery keeps 0.36 ns of setup slack, and a step of the final
  stage checks every resized cell on the extracted parasitics.
- Metal revision 1's ECO keeps the wires of nets that only gain a spare's
  input, since routed anew a counter bit's net moved a via of a held
  clock net. Its spare path has +2.00 ns at 7.143 ns on A1 and B1.
- The hand-off views carry the constraints of both grades.

Open: nothing that sign-off judges. Not checked by this block, and listed
for the chip in the integration notes: metal density, the SRAMs' insides,
the IR drop from the chip's real feed points, and a timing analysis with
crosstalk. The window banks' leads (0.555 to 0.657 ns) are under the plan's
0.7 ns aim: the earliest tree nets of the clock's polarity lead by about
0.6 ns once routed, and the first tree level leads too far. The gated
branches are balanced by the tree builder alone. The crosstalk estimate's
own threshold is not stated, so how far each net stands below it is
unknown, and the 200 um limit on tie nets stands in for an estimate that
passes over them without a measured margin. Mutants 5, 10 and 22
(registers never reset but flushed before use) and 97 (the status request
held one cycle longer, within its bound) survive the bench; mutants that
only add bank reads are set aside by sign-off as reads that no output
uses, and the read-count check is their test.

## Derivative F

![Routed layout of derivative F, run f-1](runs/f-1.png)

F (`exseq_slice_f`) is metal revision 1's RTL with each window bank on two
`RM_IHPSG13_1P_256x64_c2_bm_bist` macros behind a half-select register, at
6.667 ns (`func_150`, first) with the B stepping's targets, on an L of its
own with eight one-bank channels of 80 um. Run f-1 (commit 14df66a, whole
sign-off with the kit's extra DRC rules, run record f-1) meets every limit
and goal of F but the cell area: 897,912 um2 against at most 880,000 um2.
Three attempts (run record f-area) did not close it, so that goal stands in
`signoff/pending`, F's verdict is SIGNOFF OPEN, and **F is not signed
off**. `make release` judges F without the release bars for that reason.

| target | specification | F (f-1) |
|---|---|---|
| core clock (`func_150`), worst setup at slow | 6.667 ns | +0.297 ns, `fmt_req_block[1]` to `u_row_generator.credits[3]` |
| window read, worst bank | met | +0.707 ns (bank 7) |
| setup at typical and fast | met | +1.264 / +1.593 ns |
| hold with 60 ps uncertainty, slow / typical / fast | met | +0.321 / +0.160 / +0.064 ns |
| maximum transition on core nets | 0.8 ns | 0.667 ns |
| crossings and asynchronous inputs | 6.5 ns | met |
| cell area | at most 880,000 um2 | **897,912 um2, not met** (pending) |
| cells | at most 60,000 | 47,153 placed (31,490 after synthesis) |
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
| back-to-back reads alternating halves | reached | 11 of 12 bench runs (the latency run never alternates) |

The window taps lead by up to 0.800 ns at slow, 24 ps under half the
insertion delay (14 ps at fast). Hand-off views come from `make views-f`
into `build/f/handoff`.

## Targets

Figures are those of the whole runs route-11, eco-b-6, metal-a1-4 and
metal-b1-4, which runs clean-6 (commit dc1149b) and clean-9 (commit
3ec8d0b) gave again under the release bars; run record route-11 compares them with release 1.3. Slack is at
slow, 1.08 V, 125 C unless a corner is named.

| target | specification | A | A1 |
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
| starting utilization of the L | 52% | 52.0% at the floorplan | as A |
| die area (frozen outline's bounding box) | at most 4,455,600 um2 | 4,455,600 um2 | 4,455,600 um2 |
| static IR drop per rail | 3% | 0.087% at 40.4 mW | 0.087% at 40.4 mW |
| router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean |
| RTL line and branch coverage | 90% | 100% and 98.0% | 100% and 98.0% |
| mutants caught, all and control | 85% and 70% | 90% and 95% | 90% and 95% |
| spare groups, every register within | 100 um | 116 groups, 94.0 um | as A, 13 cells in use |
| cells added, moved, resized by the metal ECO | none | | 0, 0, 0 |

| target | specification | B | B1 |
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

A1 and B1 keep the base layers, ports, pins, pin order, outline, clock tree
and TopMetal1 grid of A and B, which sign-off's frozen check confirms. The
0.8 ns limit of B and B1 binds through their constraints, which sign-off's
electrical check reads: the locked limits file already sets the transition
key, and an included file can't set it again. Power at 118 MHz is sign-off's
power step run with the workload at 8.474 ns (`make power-118`); only the
faster grade's power is signed off, because sign-off runs the workload at
the first mode's period.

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
A layout to its final stage with the crosstalk estimate and the check of
the cells that power recovery sized down (seen to fail when asked to keep
100 ns), the ruled-list comparison and its bad copy, the estimate stopping the base flow, the B
stepping's ECO and the metal ECO on a weakened reset tree and on a long
shared tie net, derivative F's front end, flow, floorplan and
half-select checks and equivalence proof, and the early
sign-off on the placed layout. A1 and B1 are judged by `make signoff` alone.
Other targets: `make synth`, `make floorplan`, `make place`, `make route`,
`make final`, `make views` (hand-off views), `make checks` (the project's
own checks on the final layout), `make checks-selftest` (each of those
checks failing on a bad input), `make ruled-list` and `make congestion`
(routing rules across the four layouts, global-route demand by region),
`make crosstalk-bad`, `make read-count`, `make gate-share` and `make
cell-area` (bank reads, gate open shares and cell area by class for the
run records), `make timing-by-kind` (setup, recovery and gating endpoints
grouped by kind, each kind's worst path split into its parts),
`make power-118` (power at 118 MHz, the project's own figure), `make eco-b` and `make views-b` (the B stepping),
`make revision1` (the patched copy), `make eco-a1`, `make eco-b1`, `make
views-a1`, `make views-b1`, `make xprop-rev1` and `make equiv-a1-bad`
(metal revision 1), and `make signoff`, which rebuilds what changed in all
four configurations and F, runs the sign-off command on each and then the
project's checks, and `make release`, the same under the release bars (F
without them while its cell area is pending). Derivative F has `make
design-f`, `make synth-f`, `make place-f`, `make flow-f`, `make gds-f`,
`make views-f`, `make equiv-f`, `make signoff-f`, `make check-floorplan-f`
and `make check-floorplan-f-bad`, `make half-select` with its bad cases,
`make checks-f` and `make checks-f-selftest`; a trial build takes its own
`F_BUILD` and `F_TRIAL_SETTINGS`. A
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
| `constraints/` | SDC for the functional modes (one file, the period a variable) and the scan shift mode; B's and F's in folders of their own |
| `flow/` | layout stages in OpenROAD Tcl |
| `tools/` | tool command lines, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of A, B, A1, B1 and F, locked limits, the 118 MHz power figure's configuration, the pending list |
| `eco/` | the B stepping's ECO, metal revision 1 (patch, ECO script) and their make rules |
| `derivative/` | derivative F: bank wrapper, design description, make rules, half-select monitor and checks |
| `scripts/` | floorplan check, own checks (X after reset, scan flush, hold share, clock arrival and limits, reset distribution, spare reach, routing rules, held wires, congestion by region, net neighbours), CI sequence |
| `tests/` | benches and bad inputs of the own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and pictures |
