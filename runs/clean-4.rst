Clean 4: release 1.2 from an empty build folder, under the release bars
=======================================================================

Run ``clean-4`` cloned commit ``6bf3a74`` into a new folder beside a link to
the locked limits, with an empty build folder and an empty home folder, and
ran ``make release``, which is ``make signoff`` with
``SIGNOFF_FLAGS=--release``. It rebuilt the A stepping from synthesis to the
hand-off views with the crosstalk estimate and proved the placed netlist
equal to the RTL, made B by the ECO on the rebuilt A database, built the
patched copy of the RTL, model and bench, its synthesis and its
X-after-reset check, made A1 and B1 by the metal-only ECO on the rebuilt A
and B databases, proved the B, A1 and B1 final netlists equal to their RTL,
ran each configuration's whole sign-off and the project's own checks, and
ended with the ruled-list comparison and the congestion report. It started
at 10:43:30 and ended at 11:50:32 (UTC), 67 minutes in all, with exit
status 0.

All figures equal those of the whole runs route-9, eco-b-4, metal-a1-2 and
metal-b1-2 (commit ``435e6e5``), which had the kit's extra DRC rules; after
``435e6e5`` no source, constraint or layout script changed, only documents,
run records, CI and the last step of ``make signoff``; the record check of each
configuration passed. The crosstalk estimate flagged no net on any of the
four layouts. The ECOs and the ruled-list comparison logged::

    REPORT crosstalk final: 0 nets flagged, 0 named, 0 of them clock or reset, worst share 0
    REPORT crosstalk eco_b: 0 nets flagged, 0 named, 0 of them clock or reset, worst share 0
    REPORT crosstalk revision1_a1: 0 nets flagged, 0 named, 0 of them clock or reset, worst share 0
    REPORT crosstalk revision1_b1: 0 nets flagged, 0 named, 0 of them clock or reset, worst share 0
    REPORT eco cells added 108, removed 0, resized 118, moved 27 of 46759 (0.058%)
    REPORT eco spare cells untouched: 1740
    ECO 32 nets rerouted
    ECO cells added 0, removed 0, moved 0, resized 0
    A1 held wires: nets 45929, changed 32, held 2312, held and changed 0
    B1 held wires: nets 46037, changed 32, held 2312, held and changed 0
    build/flow/9_final.def: the same 315 ruled nets
    build/eco_b/9_final.def: the same 315 ruled nets
    build/eco_a1/9_final.def: the same 315 ruled nets
    build/eco_b1/9_final.def: the same 315 ruled nets
    ruled-list: PASS, 4 layouts

A stepping::

    PASS  electrical   19 of 19 items passed, 140 s
    PASS  slack        39 of 39 items passed, 147 s
    PASS  routing      6 of 6 items passed, 435 s
    PASS  lvs          11 of 11 items passed, 710 s
    PASS  drc          3 of 3 items passed, 779 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exseq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    floorplan check: PASS (0 faults)
    xprop: PASS, no unknown control output in 3198 core and 542 ring samples, 8 frames echoed, ras_ready rose
    scan-flush: PASS, 9 chains, 8441 flops, at least 256 bits through each, lengths 978 979 979 979 979 979 979 979 610, build/flow/9_final.v
    hold-share: PASS, 860 hold cells of 12337.9 um2 in 46759 cells of 885365.5 um2, 1.39% against 8.00%
    clock-report: done, build/flow/9_final.def, clk_core register skew (ns): slow 0.159 typ 0.108 fast 0.079
    spare-reach: PASS, build/flow/9_final.def

B stepping::

    PASS  electrical   19 of 19 items passed, 168 s
    PASS  slack        39 of 39 items passed, 173 s
    PASS  frozen       8 of 8 items passed, 254 s
    PASS  routing      6 of 6 items passed, 420 s
    PASS  drc          3 of 3 items passed, 668 s
    PASS  lvs          11 of 11 items passed, 670 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS exseq_slice_b: 31 passed; not applicable: rebuilt, levels, faults
    hold-share: PASS, 917 hold cells of 12904.0 um2 in 46867 cells of 886426.9 um2, 1.46% against 8.00%
    clock-report: done, build/eco_b/9_final.def, clk_core register skew (ns): slow 0.156 typ 0.105 fast 0.078
    spare-reach: PASS, build/eco_b/9_final.def
    scan-flush: PASS, 9 chains, 8441 flops, at least 256 bits through each, lengths 978 979 979 979 979 979 979 979 610, build/eco_b/9_final.v

A1::

    xprop-rev1: PASS, no unknown control output in 3198 core and 542 ring samples, 8 frames echoed, ras_ready rose
    PASS  electrical   19 of 19 items passed, 140 s
    PASS  slack        39 of 39 items passed, 146 s
    PASS  frozen       8 of 8 items passed, 251 s
    PASS  routing      6 of 6 items passed, 479 s
    PASS  lvs          11 of 11 items passed, 796 s
    PASS  drc          3 of 3 items passed, 826 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exseq_slice_a1: 31 passed; not applicable: rebuilt, levels, faults
    hold-share: PASS, 860 hold cells of 12337.9 um2 in 46759 cells of 885365.5 um2, 1.39% against 8.00%
    clock-report: done, build/eco_a1/9_final.def, clk_core register skew (ns): slow 0.159 typ 0.108 fast 0.079
    spare-reach: PASS, build/eco_a1/9_final.def
    scan-flush: PASS, 9 chains, 8441 flops, at least 256 bits through each, lengths 978 979 979 979 979 979 979 979 610, build/eco_a1/9_final.v

B1::

    PASS  electrical   19 of 19 items passed, 194 s
    PASS  slack        39 of 39 items passed, 203 s
    PASS  frozen       8 of 8 items passed, 283 s
    PASS  routing      6 of 6 items passed, 517 s
    PASS  lvs          11 of 11 items passed, 857 s
    PASS  drc          3 of 3 items passed, 869 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exseq_slice_b1: 31 passed; not applicable: rebuilt, levels, faults
    hold-share: PASS, 917 hold cells of 12904.0 um2 in 46867 cells of 886426.9 um2, 1.46% against 8.00%
    clock-report: done, build/eco_b1/9_final.def, clk_core register skew (ns): slow 0.156 typ 0.105 fast 0.078
    spare-reach: PASS, build/eco_b1/9_final.def
    scan-flush: PASS, 9 chains, 8441 flops, at least 256 bits through each, lengths 978 979 979 979 979 979 979 979 610, build/eco_b1/9_final.v


The release bars leave out the kit's extra DRC rules for a block of this
size; they ran in the whole runs on the same figures. The floorplan check of
the placed layout and the X-after-reset check ran on A and on the revision 1
copy; B, A1 and B1 keep A's placement apart from their ECOs, and the
floorplan check of each final layout (spare-reach) ran on all four. Metal
density, the SRAMs' insides, the IR drop from the chip's feed points and a
timing analysis with crosstalk were not run.
