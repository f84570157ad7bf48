Route 2: whole sign-off passes on the routed GDS
================================================

Run ``route-2`` rebuilt the flow from synthesis on the RTL with the ring
changes (30,324 synthesized cells, outline 2,370 x 1,880 um, scan chains of
978 or 979 flops on ``clk_core`` and 610 on ``clk_ring``) with the two fixes
that ``route-1`` called for, and ran the whole sign-off with the kit's extra
DRC rules.

Fixes since route-1:

- Scan stitching removes the buffers and the tie cell that drove
  ``scan_out`` before the chains took the ports over. The structure check
  then passed.
- Each SRAM clock tap is now tried on the four best tree nets with its buffer
  in place, and the net whose measured lead is nearest 0.55 ns is kept. In a
  first pass on this RTL bank 2 got only 0.34 ns from the estimate alone, and
  the global route stage then added 390 hold cells. With the trials the leads
  are 0.50 to 0.59 ns and that stage adds 223.

Clock trees. ``clk_core`` has 1,389 buffers, latency 2.02 to 2.13 ns and
106 ps of skew at the registers before repair, and ``clk_ring`` has 110 buffers
and 21 ps of skew. Sign-off reads 2.02 ns mean latency, 0.34 ns skew over all
registers (the clock gates' early branches included), 0.17 ns of port skew
and a clock slew of 62 ps at typical.

Global route leaves 1,607 gcell edges over the adjusted capacity by 3,471
tracks, every one with free tracks, so the real capacity holds. By place:
1,459 tracks in the gap between the column enable bank and the east stack,
984 in the gap between that bank and bank 6, 709 in the strips between the
die edge and the stacks, and 319 elsewhere. Detailed routing closes with 0
violations in 5 iterations.

Stage times on 8 threads, synthesis to hand-off views, were 2.5 minutes in
all: clock tree 21 s, global route 17 s, detailed route 13 s, fill and
extraction 6 s, GDS 5 s, views 10 s. A rebuild in an empty folder gave the
same final DEF, byte for byte. Sign-off took 33 minutes, about 26 of them in DRC::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1988 s
    SIGNOFF PASS exseq_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route-1
     - route-2
   * - setup WNS func, slow / typical / fast
     - +1.59 / +3.02 / +3.36 ns
     - +1.56 / +3.01 / +3.37 ns
   * - setup WNS shift, slow
     - +3.05 ns
     - +2.82 ns
   * - hold func and shift, slow / typical / fast
     - +0.21 / +0.12 / +0.061 ns
     - +0.20 / +0.12 / +0.042 ns
   * - hold cells, share of cell area
     - 887, 1.50%
     - 931, 1.53%
   * - cell area (without fill)
     - 831,598 um2
     - 833,432 um2
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - static IR drop (54.3 mW)
     - 0.07%
     - 0.11%
   * - verdict
     - FAIL (structure)
     - PASS

The flow's own extraction read +0.06 ns of hold at fast where sign-off reads
+0.042 ns. IR drop is fed over all 31 TopMetal1 straps of each rail, since
the chip's feed points are not known yet. Not checked: the kit's density
rules (the block has no metal fill), and the insides of the SRAMs, which both
decks treat as black boxes.

.. image:: route-2.png
