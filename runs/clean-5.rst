Clean 5: release 1.3 from an empty build folder, under the release bars
=======================================================================

Run ``clean-5`` cloned commit ``2098c69`` into a new folder beside a link to
the locked limits, with an empty build folder and an empty home folder, and
ran ``make release``, which is ``make signoff`` with
``SIGNOFF_FLAGS=--release``. It rebuilt the A stepping from synthesis to the
hand-off views with the crosstalk step and proved the placed netlist equal
to the RTL, made B by the ECO on the rebuilt A database, built the patched
copy of the RTL, model and bench, its synthesis and its X-after-reset
check, made A1 and B1 by the metal-only ECO on the rebuilt A and B
databases, proved the B, A1 and B1 final netlists equal to their RTL, ran
each configuration's whole sign-off and the project's own checks, and ended
with the ruled-list comparison and the congestion report. It started at
15:25:27 and ended at 16:31:55 (UTC), 66 minutes in all, with exit status
0.

All figures equal those of the whole runs route-10, eco-b-5, metal-a1-3 and
metal-b1-3 (built at commit ``9b50993``), which had the kit's extra DRC
rules; after ``9b50993`` no source, constraint or layout script changed,
only documents, run records and the recorded figures, and the record check
of each configuration passed. The crosstalk step stopped on no clock, reset
or tie net on any of the four layouts. The ECOs and the ruled-list
comparison logged::

    REPORT crosstalk final: 1226 tie nets of the reset class, longest tie_low_0134 104 um, limit 200 um
    REPORT crosstalk final: 1 nets flagged, 1 named, 0 clock, reset or tie nets stop, worst share 0.69
    REPORT crosstalk eco_b: 0 nets flagged, 0 named, 0 clock, reset or tie nets stop, worst share 0
    REPORT crosstalk revision1_a1: 1 nets flagged, 1 named, 0 clock, reset or tie nets stop, worst share 0.69
    REPORT crosstalk revision1_b1: 0 nets flagged, 0 named, 0 clock, reset or tie nets stop, worst share 0
    REPORT eco cells added 111, removed 0, resized 78, moved 14 of 41527 (0.034%)
    REPORT eco spare cells untouched: 1740
    ECO 32 nets rerouted
    ECO cells added 0, removed 0, moved 0, resized 0
    A1 held wires: nets 40697, changed 32, held 3587, held and changed 0
    B1 held wires: nets 40808, changed 32, held 3587, held and changed 0
    build/flow/9_final.def: the same 416 ruled nets
    build/eco_b/9_final.def: the same 416 ruled nets
    build/eco_a1/9_final.def: the same 416 ruled nets
    build/eco_b1/9_final.def: the same 416 ruled nets
    ruled-list: PASS, 4 layouts

The one flagged net on A and A1 is a data net (``net7454``), outside the
classes that stop the flow, as in run record route-10.

A stepping::

    PASS  electrical   19 of 19 items passed, 127 s
    PASS  slack        39 of 39 items passed, 130 s
    PASS  routing      6 of 6 items passed, 422 s
    PASS  lvs          11 of 11 items passed, 687 s
    PASS  drc          3 of 3 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 762 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exseq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    floorplan check: PASS (0 faults)
    xprop: PASS, no unknown control output in 3198 core and 542 ring samples, 8 frames echoed, ras_ready rose
    scan-flush: PASS, 9 chains, 8449 flops, at least 256 bits through each, lengths 979 980 980 980 980 980 980 980 610, build/flow/9_final.v
    hold-share: PASS, 1377 hold cells of 19980.2 um2 in 41527 cells of 844929.8 um2, 2.36% against 8.00%
    clock-report: done, build/flow/9_final.def, clk_core register skew (ns): slow 0.229 typ 0.136 fast 0.096
    spare-reach: PASS, build/flow/9_final.def
    read-count: PASS, 13 cases

B stepping::

    PASS  electrical   19 of 19 items passed, 161 s
    PASS  slack        39 of 39 items passed, 169 s
    PASS  frozen       8 of 8 items passed, 295 s
    PASS  routing      6 of 6 items passed, 496 s
    PASS  drc          3 of 3 items passed, 776 s
    PASS  lvs          11 of 11 items passed, 780 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS exseq_slice_b: 31 passed; not applicable: rebuilt, levels, faults
    hold-share: PASS, 1415 hold cells of 20283.2 um2 in 41638 cells of 845996.7 um2, 2.40% against 8.00%
    clock-report: done, build/eco_b/9_final.def, clk_core register skew (ns): slow 0.226 typ 0.135 fast 0.095
    spare-reach: PASS, build/eco_b/9_final.def
    scan-flush: PASS, 9 chains, 8449 flops, at least 256 bits through each, lengths 979 980 980 980 980 980 980 980 610, build/eco_b/9_final.v

A1::

    xprop-rev1: PASS, no unknown control output in 3198 core and 542 ring samples, 8 frames echoed, ras_ready rose
    PASS  electrical   19 of 19 items passed, 177 s
    PASS  slack        39 of 39 items passed, 188 s
    PASS  frozen       8 of 8 items passed, 282 s
    PASS  routing      6 of 6 items passed, 483 s
    PASS  lvs          11 of 11 items passed, 781 s
    PASS  drc          3 of 3 items passed, 800 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exseq_slice_a1: 31 passed; not applicable: rebuilt, levels, faults
    hold-share: PASS, 1377 hold cells of 19980.2 um2 in 41527 cells of 844929.8 um2, 2.36% against 8.00%
    clock-report: done, build/eco_a1/9_final.def, clk_core register skew (ns): slow 0.229 typ 0.136 fast 0.096
    spare-reach: PASS, build/eco_a1/9_final.def
    scan-flush: PASS, 9 chains, 8449 flops, at least 256 bits through each, lengths 979 980 980 980 980 980 980 980 610, build/eco_a1/9_final.v

B1::

    PASS  electrical   19 of 19 items passed, 156 s
    PASS  slack        39 of 39 items passed, 161 s
    PASS  frozen       8 of 8 items passed, 262 s
    PASS  routing      6 of 6 items passed, 476 s
    PASS  lvs          11 of 11 items passed, 759 s
    PASS  drc          3 of 3 items passed, 784 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exseq_slice_b1: 31 passed; not applicable: rebuilt, levels, faults
    hold-share: PASS, 1415 hold cells of 20283.2 um2 in 41638 cells of 845996.7 um2, 2.40% against 8.00%
    clock-report: done, build/eco_b1/9_final.def, clk_core register skew (ns): slow 0.226 typ 0.135 fast 0.095
    spare-reach: PASS, build/eco_b1/9_final.def
    scan-flush: PASS, 9 chains, 8449 flops, at least 256 bits through each, lengths 979 980 980 980 980 980 980 980 610, build/eco_b1/9_final.v

The release bars leave out the kit's extra DRC rules for a block of this
size; they ran in the whole runs on the same figures. The floorplan check of
the placed layout and the X-after-reset check ran on A and on the revision 1
copy; B, A1 and B1 keep A's placement apart from their ECOs, and the
floorplan check of each final layout (spare-reach) ran on all four. ``.ci/run``
with an empty home folder passed on a fresh clone of ``2098c69`` beside this
run (11 passed, 0 failed, 15:25:30 to 15:38:59). Metal density, the SRAMs'
insides, the IR drop from the chip's feed points and a timing analysis with
crosstalk were not run.
