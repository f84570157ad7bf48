Clean 9: release 1.5 from an empty build folder
===============================================

Run ``clean-9`` cloned commit ``3ec8d0b`` into a new folder next to a link
to the locked limits, with an empty build folder and an empty home folder,
and ran ``make release``. That target judges A, B, A1 and B1 under the
release bars and derivative F without them, because F's cell area stands
in ``signoff/pending``. Starting from synthesis, the run rebuilt:

- A, with its hand-off views and equivalence proof;
- B, by the ECO on the rebuilt A database;
- metal revision 1's copy, with A1 and B1 by the metal-only ECO;
- F, from its own RTL description through synthesis, its outline, its
  flow, its hand-off views and the equivalence proof of its placed
  netlist.

It then ran each whole sign-off and the project's own checks. It started
at 00:44:56 and ended at 02:04:47 (UTC), 80 minutes, with exit status 0.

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
     - SIGNOFF OPEN, 29 passed, open: goals (cell area 897,912 um2
       against 880,000 um2, on the pending list); not signed off
     - 18 of 18 equal

Each of the five final DEFs is the same, byte for byte, as its whole run's:

- route-11, eco-b-6, metal-a1-4 and metal-b1-4 of release 1.4;
- f-1 for F.

Under the release bars, sign-off ran the kit's extra DRC rules on none of
the four signed-off layouts, which it leaves out for a release of over
10,000 cells. It ran them on F, which is judged without the bars, and on
each of the five whole runs.

The project's own checks passed on each layout. On F these were:

- the floorplan check at three stages;
- the half-select check on all twelve bench runs;
- X after reset;
- the scan flush of 9 chains and 8,457 flops;
- the hold share, 1.79%;
- the clock report;
- the spare reach, 94.5 um;
- the ruled list, 857 nets.

On A, B, A1 and B1 the spare reach was 94.0 um from 116 groups, the
farthest register a capture register of bank 2.

The 118 MHz power of A came to 34.13 mW.

The flows logged::

    REPORT crosstalk final: 1510 tie nets of the reset class, longest tie_low_0255 97 um, limit 200 um
    REPORT crosstalk final: 5 nets flagged, 5 named, 0 clock, reset or tie nets stop, worst share 0.7
    REPORT recovery check: 1351 cells sized down, worst setup slack through them 0.592 ns at _34563_, kept 0.33 ns
    REPORT crosstalk final: 3 nets flagged, 3 named, 0 clock, reset or tie nets stop, worst share 0.7
    REPORT recovery check: 380 cells sized down, worst setup slack through them 0.640 ns at _29772_, kept 0.36 ns
    REPORT eco cells added 66, removed 0, resized 47, moved 13 of 41547 (0.031%)
    ECO cells added 0, removed 0, moved 0, resized 0

Two earlier attempts did not finish:

- ``clean-7`` (commit ``4c3de34``) stopped in B's sign-off when the disk
  filled, so no verdict was read from it.
- ``clean-8`` (commit ``a81775a``) stopped while writing A1's hand-off
  constraints. The views step had started reading each mode's constraints
  from a folder given by the caller, and the metal revisions' rule gives
  none. Since ``3ec8d0b`` that folder defaults to ``constraints/``.

``.ci/run`` was run with an empty home on a fresh clone of ``3ec8d0b``
(00:45:00 to 01:00:03): 16 passed, 0 failed.
