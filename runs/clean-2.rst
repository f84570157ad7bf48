Clean 2: both steppings from an empty build folder, under the release bars
==========================================================================

Run ``clean-2`` cloned commit ``6e346e0`` into a new folder beside a link to
the locked limits, with an empty build folder and an empty home folder, and
ran ``make release`` there, which is ``make signoff`` with
``SIGNOFF_FLAGS=--release``. It rebuilt the A stepping from synthesis to the
hand-off views, proved the placed netlist equal to the RTL, ran the A
configuration's whole sign-off and the project's checks, then made the B
stepping by the ECO on the rebuilt A database, built its views, proved its
netlist equal to the RTL, and ran the B configuration's whole sign-off and its
checks. It started at 23:15:15 and ended at 23:48:10 (UTC), 33 minutes in all.

A stepping::

    PASS  electrical   19 of 19 items passed, 219 s
    PASS  slack        39 of 39 items passed, 234 s
    PASS  routing      6 of 6 items passed, 465 s
    PASS  drc          3 of 3 items passed, 834 s
    PASS  lvs          11 of 11 items passed, 877 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exseq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    floorplan check: PASS (0 faults)
    xprop: PASS, no unknown control output in 3198 core and 542 ring samples, 8 frames echoed, ras_ready rose
    scan-flush: PASS, 9 chains, 8441 flops, at least 256 bits through each, lengths 978 979 979 979 979 979 979 979 610, build/flow/9_final.v
    hold-share: PASS, 720 hold cells of 11320.0 um2 in 44817 cells of 862279.1 um2, 1.31% against 8.00%
    clock-report: done, build/flow/9_final.def, clk_core register skew (ns): slow 0.263 typ 0.152 fast 0.095

B stepping::

    REPORT eco cells added 159, removed 0, resized 85, moved 20 of 44817 (0.045%)
    PASS  electrical   19 of 19 items passed, 180 s
    PASS  slack        39 of 39 items passed, 184 s
    PASS  frozen       8 of 8 items passed, 262 s
    PASS  routing      6 of 6 items passed, 485 s
    PASS  lvs          11 of 11 items passed, 766 s
    PASS  drc          3 of 3 items passed, 787 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS exseq_slice_b: 31 passed; not applicable: rebuilt, levels, faults
    hold-share: PASS, 834 hold cells of 12196.4 um2 in 44976 cells of 863623.6 um2, 1.41% against 8.00%
    clock-report: done, build/eco_b/9_final.def, clk_core register skew (ns): slow 0.262 typ 0.152 fast 0.095
    scan-flush: PASS, 9 chains, 8441 flops, at least 256 bits through each, lengths 978 979 979 979 979 979 979 979 610, build/eco_b/9_final.v

Both equivalence jobs (the placed A netlist and the B stepping's final
netlist, with the strict x setting) ended in EQUIVALENT (exit 0).

What the release bars change
----------------------------

Under ``--release`` nothing may stand in a pending list (neither list has a
row), every figure of the record must lie within its tolerance of
``runs/signoff.csv``, and a bench listed as an extra bench would not count
(there is none). At over 10,000 cells the release leaves out the kit's extra
DRC rules, and the run says so::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

Those rules ran in the whole sign-off runs route-7 and eco-b-2 on commit
``6e1a550``, which built the same layouts, and passed there. DRC took 834 s here
against 2,346 s with them.

Figures
-------

The record check compared every recorded figure with those of route-7 and
eco-b-2 and found all of them equal, so the clean rebuild gives the same
layouts, as far as the figures that sign-off records show.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 / eco-b-1 (before F2)
     - clean-2, A
     - clean-2, B
   * - cells after synthesis
     - 30,324
     - 29,956
     - 29,956
   * - setup slack at slow (ns)
     - +1.504 / +1.528
     - +1.566
     - +1.571
   * - hold slack, fast (ns)
     - +0.044 / +0.055
     - +0.071
     - +0.071 (60 ps)
   * - hold cells (share of cell area)
     - 1.46% / 1.57%
     - 1.31%
     - 1.41%
   * - cell area (um2)
     - 831,681 / 833,171
     - 862,279
     - 863,624
   * - power (mW)
     - 54.04 / 54.07
     - 54.23
     - 54.26
   * - cells moved by the ECO
     - 22 (0.054%)
     -
     - 20 (0.044%)

The figures moved against route-3 and eco-b-1 because the RTL changed for
design review F2 and the flow gained three fixes (held port nets, notch
obstructions on the outline, one tie cell a pin; see the record of routes 4
to 7). The tie cells add most of the 3.7% of cell area. Setup and hold gained
a little, because the constant nets no longer carry buffer trees that the
placement had to serve.

Not run here: the kit's extra DRC rules (see above) and the density rules,
which the block leaves to the chip.
