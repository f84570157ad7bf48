Clean 3: all four configurations from an empty build folder, under the release bars
====================================================================================

Run ``clean-3`` cloned commit ``ed17e31`` into a new folder beside a link to
the locked limits, with an empty build folder and an empty home folder, and
ran ``make release``, which is ``make signoff`` with
``SIGNOFF_FLAGS=--release``. It rebuilt the A stepping from synthesis to the
hand-off views and proved the placed netlist equal to the RTL, made B by the
ECO on the rebuilt A database, built the patched copy of the RTL, model and
bench and its synthesis, made A1 and B1 by the metal-only ECO on the rebuilt
A and B databases, proved the B, A1 and B1 final netlists equal to their RTL,
and ran each configuration's whole sign-off and the project's own checks. It
started at 04:39:41 and ended at 05:47:11 (UTC), 68 minutes in all, with exit
status 0.

All figures equal those of the whole runs route-8, eco-b-3, metal-a1-1 and
metal-b1-1, which had the kit's extra DRC rules; the record check of each
configuration passed. The ECOs logged::

    REPORT eco cells added 173, removed 0, resized 41, moved 7 of 46909 (0.015%)
    REPORT eco spare cells untouched: 1740
    ECO 13 spare cells used: spare_g010_nand4, spare_g010_nand2_0, spare_g010_nand2_1, spare_g010_nor2_0, spare_g010_inv_0, spare_g029_nand4, spare_g029_nand2_0, spare_g029_nand2_1, spare_g029_nor2_0, spare_g029_inv_0, spare_g010_nor4, spare_g010_inv_1, spare_g010_nor2_1
    ECO cells added 0, removed 0, moved 0, resized 0

A stepping::

    PASS  electrical   19 of 19 items passed, 168 s
    PASS  slack        39 of 39 items passed, 170 s
    PASS  routing      6 of 6 items passed, 384 s
    PASS  lvs          11 of 11 items passed, 671 s
    PASS  drc          3 of 3 items passed, 729 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exseq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    floorplan check: PASS (0 faults)
    xprop: PASS, no unknown control output in 3198 core and 542 ring samples, 8 frames echoed, ras_ready rose
    scan-flush: PASS, 9 chains, 8441 flops, at least 256 bits through each, lengths 978 979 979 979 979 979 979 979 610, build/flow/9_final.v
    hold-share: PASS, 761 hold cells of 11739.2 um2 in 46909 cells of 883445.9 um2, 1.33% against 8.00%
    clock-report: done, build/flow/9_final.def, clk_core register skew (ns): slow 0.232 typ 0.146 fast 0.095
    spare-reach: PASS, build/flow/9_final.def

B stepping::

    PASS  electrical   19 of 19 items passed, 151 s
    PASS  slack        39 of 39 items passed, 155 s
    PASS  frozen       8 of 8 items passed, 277 s
    PASS  routing      6 of 6 items passed, 497 s
    PASS  lvs          11 of 11 items passed, 783 s
    PASS  drc          3 of 3 items passed, 804 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS exseq_slice_b: 31 passed; not applicable: rebuilt, levels, faults
    hold-share: PASS, 875 hold cells of 12568.3 um2 in 47082 cells of 884813.9 um2, 1.42% against 8.00%
    clock-report: done, build/eco_b/9_final.def, clk_core register skew (ns): slow 0.234 typ 0.147 fast 0.096
    spare-reach: PASS, build/eco_b/9_final.def
    scan-flush: PASS, 9 chains, 8441 flops, at least 256 bits through each, lengths 978 979 979 979 979 979 979 979 610, build/eco_b/9_final.v

A1::

    PASS  electrical   19 of 19 items passed, 156 s
    PASS  slack        39 of 39 items passed, 161 s
    PASS  frozen       8 of 8 items passed, 271 s
    PASS  routing      6 of 6 items passed, 521 s
    PASS  lvs          11 of 11 items passed, 807 s
    PASS  drc          3 of 3 items passed, 884 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exseq_slice_a1: 31 passed; not applicable: rebuilt, levels, faults
    hold-share: PASS, 761 hold cells of 11739.2 um2 in 46909 cells of 883445.9 um2, 1.33% against 8.00%
    clock-report: done, build/eco_a1/9_final.def, clk_core register skew (ns): slow 0.231 typ 0.146 fast 0.095
    spare-reach: PASS, build/eco_a1/9_final.def
    scan-flush: PASS, 9 chains, 8441 flops, at least 256 bits through each, lengths 978 979 979 979 979 979 979 979 610, build/eco_a1/9_final.v

B1::

    PASS  electrical   19 of 19 items passed, 168 s
    PASS  slack        39 of 39 items passed, 175 s
    PASS  frozen       8 of 8 items passed, 268 s
    PASS  routing      6 of 6 items passed, 482 s
    PASS  lvs          11 of 11 items passed, 782 s
    PASS  drc          3 of 3 items passed, 842 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exseq_slice_b1: 31 passed; not applicable: rebuilt, levels, faults
    hold-share: PASS, 875 hold cells of 12568.3 um2 in 47082 cells of 884813.9 um2, 1.42% against 8.00%
    clock-report: done, build/eco_b1/9_final.def, clk_core register skew (ns): slow 0.233 typ 0.147 fast 0.096
    spare-reach: PASS, build/eco_b1/9_final.def
    scan-flush: PASS, 9 chains, 8441 flops, at least 256 bits through each, lengths 978 979 979 979 979 979 979 979 610, build/eco_b1/9_final.v

Inside ``make release`` the X-after-reset check and the floorplan check of
the placed layout ran on A only. B, A1 and B1 keep A's placement apart from
their ECOs, and the floorplan check of each final layout (spare-reach) ran on
all four. The X-after-reset check on the revision 1 copy of the RTL is not
part of ``make release``; it was run once by hand on the copy of commit
``ed17e31`` and passed with the same figures as the base RTL (no unknown
control output in 3,198 core and 542 ring samples). The release bars leave out the kit's extra DRC
rules for a block of this size; they ran in the whole runs on the same
layouts. Density, the SRAMs' insides and crosstalk were not checked.
