Clean 10: release 1.6 from an empty build folder
================================================

Run ``clean-10`` cloned commit ``d14fea2`` into a new folder next to a link
to the locked limits, with an empty build folder and an empty home folder,
and ran ``make release``. Starting from synthesis it rebuilt A, the B
stepping's ECO on it, metal revision 1's copy with A1 and B1, and F, with
their hand-off views and equivalence proofs, then ran each whole sign-off
and the project's own checks. It started at 19:32:53 and ended at 20:56:02
(UTC), 83 minutes, with exit status 0.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - record check
   * - ``exseq_slice`` (A)
     - SIGNOFF PASS, 30 passed, under the release bars
     - 18 of 18 equal
   * - ``exseq_slice_b`` (B)
     - SIGNOFF PASS, 31 passed, under the release bars
     - 19 of 19 equal
   * - ``exseq_slice_a1`` (A1)
     - SIGNOFF PASS, 31 passed, under the release bars
     - 18 of 18 equal
   * - ``exseq_slice_b1`` (B1)
     - SIGNOFF PASS, 31 passed, under the release bars
     - 18 of 18 equal
   * - ``exseq_slice_f`` (F)
     - SIGNOFF OPEN, 29 passed, open: goals (cell area 894,990 um2
       against 880,000 um2, on the pending list); not signed off
     - 18 of 18 equal

Each of the five final DEFs is the same, byte for byte, as that of its
whole run: route-12, eco-b-7, metal-a1-5, metal-b1-5 and f-5. Under the
release bars sign-off left the kit's extra DRC rules out on the four
signed-off layouts; the whole runs ran them on all five.

The project's own checks passed on every layout they run on::

    power-118: 33.88 mW over 130555 ns of workload
    floorplan check: PASS (0 faults)
    xprop: PASS, no unknown control output in 3198 core and 542 ring samples, 8 frames echoed, ras_ready rose
    scan-flush: PASS, 9 chains, 8454 flops, at least 256 bits through each, lengths 980 980 980 980 980 980 980 981 613, build/flow/9_final.v
    hold-share: PASS, 996 hold cells of 14771.0 um2 in 42370 cells of 848504.2 um2, 1.74% against 8.00%
    read-count: PASS, 13 cases
    reset-domains: PASS, 8454 registers in 2 clock domains, 182817 loads within a domain, 1 allowed crossing group and no other
    reset-edge: PASS, 284 trials, each old or new and whole, no mix (...)
    hold-share: PASS, 1015 hold cells of 14970.6 um2 in 42466 cells of 849458.5 um2, 1.76% against 8.00%
    ruled-list: PASS, 4 layouts
    check-floorplan-f: placed PASS, build/f/5_place.def
    half-select: PASS, 12 runs at 6.667 ns, alternating back-to-back reads in workload stalls_seed1 rows dose tilt contexts core_reset ring_reset ring wrap bad_groups
    scan-flush: PASS, 9 chains, 8462 flops, ..., build/f/9_final.v
    hold-share: PASS, 1365 hold cells of 18483.3 um2 in 47069 cells of 894990.9 um2, 2.07% against 8.00%
    reset-domains: PASS, 8462 registers in 2 clock domains, 182547 loads within a domain, 1 allowed crossing group and no other

The spare reach passed on all five (94.0 um from 116 groups on A to B1,
96.7 um from 142 groups on F), and the clock and reset reports ran on A,
A1, B1 and F.

``.ci/run`` was run with an empty home on fresh clones of ``93a22a6``
(19:03:23 to 19:18:48) and of ``c2550de`` (20:20:08 to
20:35:59): 18 passed, 0 failed on each.
