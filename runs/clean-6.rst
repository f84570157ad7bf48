Clean 6: release 1.4 from an empty build folder, under the release bars
=======================================================================

Run ``clean-6`` cloned commit ``dc1149b`` into a new folder beside a link to
the locked limits, with an empty build folder and an empty home folder, and
ran ``make release``, which is ``make signoff`` with
``SIGNOFF_FLAGS=--release``. It rebuilt the A stepping from synthesis to the
hand-off views, both grades' constraints among them, with the crosstalk
step and the check of the cells that power recovery sized down, and proved
the placed netlist equal to the RTL; it made B by the ECO on the rebuilt A
database, built the patched copy of the RTL, model and bench, its synthesis
and its X-after-reset check, made A1 and B1 by the metal-only ECO on the
rebuilt A and B databases, proved the B, A1 and B1 final netlists equal to
their RTL, ran each configuration's whole sign-off in both functional modes
and the project's own checks, gave the 118 MHz power figure, and ended with
the ruled-list comparison and the congestion report. It started at
20:29:45 and ended at 21:25:16 (UTC), 56 minutes in all, with exit status
0.

All four final layouts are the same, byte for byte in their DEF, as those of
the whole runs route-11, eco-b-6, metal-a1-4 and metal-b1-4, which had the
kit's extra DRC rules, and the record check of each configuration passed.
After ``dc1149b`` only documents and run records changed. The crosstalk
step stopped on no clock, reset or tie net on any of the four layouts. The
flow, the ECOs and the ruled-list comparison logged::

    REPORT crosstalk final: 1228 tie nets of the reset class, longest tie_high_0506 127 um, limit 200 um
    REPORT crosstalk final: 3 nets flagged, 3 named, 0 clock, reset or tie nets stop, worst share 0.7
    REPORT recovery check: 380 cells sized down, worst setup slack through them 0.640 ns at _29772_, kept 0.36 ns
    REPORT crosstalk eco_b: 0 nets flagged, 0 named, 0 clock, reset or tie nets stop, worst share 0
    REPORT crosstalk revision1_a1: 3 nets flagged, 3 named, 0 clock, reset or tie nets stop, worst share 0.7
    REPORT crosstalk revision1_b1: 0 nets flagged, 0 named, 0 clock, reset or tie nets stop, worst share 0
    REPORT eco cells added 66, removed 0, resized 47, moved 13 of 41547 (0.031%)
    REPORT eco spare cells untouched: 1740
    ECO 32 nets rerouted
    ECO cells added 0, removed 0, moved 0, resized 0
    A1 held wires: nets 40717, changed 32, held 3806, held and changed 0
    B1 held wires: nets 40783, changed 32, held 3806, held and changed 0
    build/flow/9_final.def: routed wire clock_rule 260 nets 64.0 mm, reset_rule 300 nets 41.4 mm
    build/flow/9_final.def: the same 560 ruled nets
    build/eco_b/9_final.def: the same 560 ruled nets
    build/eco_a1/9_final.def: the same 560 ruled nets
    build/eco_b1/9_final.def: the same 560 ruled nets
    ruled-list: PASS, 4 layouts

The flagged nets on A and A1 are data nets driven by ``buf_1`` cells,
outside the classes that stop the flow, as in run record route-11.

A stepping, and the 118 MHz power figure::

    PASS  electrical   28 of 28 items passed, 173 s
    PASS  slack        60 of 60 items passed, 184 s
    PASS  power        4 of 4 items passed, 377 s
    PASS  routing      6 of 6 items passed, 381 s
    PASS  drc          3 of 3 items passed, 596 s
    PASS  lvs          11 of 11 items passed, 616 s
    PASS  mutants      2 of 2 items passed, 691 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exseq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  power        4 of 4 items passed, 89 s
    power-118: 34.13 mW over 130462 ns of workload
    floorplan check: PASS (0 faults)
    xprop: PASS, no unknown control output in 3198 core and 542 ring samples, 8 frames echoed, ras_ready rose
    scan-flush: PASS, 9 chains, 8449 flops, at least 256 bits through each, lengths 979 980 980 980 980 980 980 980 610, build/flow/9_final.v
    hold-share: PASS, 1038 hold cells of 15823.4 um2 in 41547 cells of 845348.9 um2, 1.87% against 8.00%
    clock-report: done, build/flow/9_final.def, clk_core register skew (ns): slow 0.115 typ 0.087 fast 0.068
    spare-reach: PASS, build/flow/9_final.def
    read-count: PASS, 13 cases

B stepping::

    PASS  electrical   28 of 28 items passed, 162 s
    PASS  slack        60 of 60 items passed, 168 s
    PASS  frozen       8 of 8 items passed, 234 s
    PASS  power        4 of 4 items passed, 262 s
    PASS  routing      6 of 6 items passed, 380 s
    PASS  lvs          11 of 11 items passed, 575 s
    PASS  drc          3 of 3 items passed, 576 s
    PASS  mutants      2 of 2 items passed, 621 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS exseq_slice_b: 31 passed; not applicable: rebuilt, levels, faults
    hold-share: PASS, 1038 hold cells of 15823.4 um2 in 41613 cells of 846042.0 um2, 1.87% against 8.00%
    clock-report: done, build/eco_b/9_final.def, clk_core register skew (ns): slow 0.112 typ 0.086 fast 0.067
    spare-reach: PASS, build/eco_b/9_final.def
    scan-flush: PASS, 9 chains, 8449 flops, at least 256 bits through each, lengths 979 980 980 980 980 980 980 980 610, build/eco_b/9_final.v

A1::

    xprop-rev1: PASS, no unknown control output in 3198 core and 542 ring samples, 8 frames echoed, ras_ready rose
    PASS  electrical   28 of 28 items passed, 132 s
    PASS  slack        60 of 60 items passed, 138 s
    PASS  frozen       8 of 8 items passed, 194 s
    PASS  power        4 of 4 items passed, 246 s
    PASS  routing      6 of 6 items passed, 328 s
    PASS  drc          3 of 3 items passed, 539 s
    PASS  lvs          11 of 11 items passed, 542 s
    PASS  mutants      2 of 2 items passed, 598 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exseq_slice_a1: 31 passed; not applicable: rebuilt, levels, faults
    hold-share: PASS, 1038 hold cells of 15823.4 um2 in 41547 cells of 845348.9 um2, 1.87% against 8.00%
    clock-report: done, build/eco_a1/9_final.def, clk_core register skew (ns): slow 0.115 typ 0.087 fast 0.068
    spare-reach: PASS, build/eco_a1/9_final.def
    scan-flush: PASS, 9 chains, 8449 flops, at least 256 bits through each, lengths 979 980 980 980 980 980 980 980 610, build/eco_a1/9_final.v

B1::

    PASS  electrical   28 of 28 items passed, 159 s
    PASS  slack        60 of 60 items passed, 163 s
    PASS  frozen       8 of 8 items passed, 224 s
    PASS  power        4 of 4 items passed, 362 s
    PASS  routing      6 of 6 items passed, 399 s
    PASS  lvs          11 of 11 items passed, 608 s
    PASS  drc          3 of 3 items passed, 617 s
    PASS  mutants      2 of 2 items passed, 674 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exseq_slice_b1: 31 passed; not applicable: rebuilt, levels, faults
    hold-share: PASS, 1038 hold cells of 15823.4 um2 in 41613 cells of 846042.0 um2, 1.87% against 8.00%
    clock-report: done, build/eco_b1/9_final.def, clk_core register skew (ns): slow 0.112 typ 0.086 fast 0.067
    spare-reach: PASS, build/eco_b1/9_final.def
    scan-flush: PASS, 9 chains, 8449 flops, at least 256 bits through each, lengths 979 980 980 980 980 980 980 980 610, build/eco_b1/9_final.v

The release bars leave out the kit's extra DRC rules for a block of this
size; they ran in the whole runs on the same layouts. The floorplan check of
the placed layout and the X-after-reset check ran on A and on the revision 1
copy; B, A1 and B1 keep A's placement apart from their ECOs, and the
floorplan check of each final layout (spare-reach) ran on all four.
``.ci/run`` with an empty home folder passed on a fresh clone of ``dc1149b``
beside this run (11 passed, 0 failed, 20:29:48 to 20:41:58). Metal density,
the SRAMs' insides, the IR drop from the chip's feed points and a timing
analysis with crosstalk were not run.
