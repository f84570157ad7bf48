Route 3: a wider way past the column enable bank
================================================

Run ``route-3`` rebuilt the flow from the floorplan on the synthesis of
``route-2`` (30,324 cells) with a new place for the column enable bank and the
die-edge strips closed to the router, and ran the whole sign-off on it.

Cause. On ``route-2`` global routing left 1,607 gcell edges over the adjusted
capacity by 3,471 tracks. All of it sat where the floorplan narrowed the way
between the legs: the 164 um between the column enable bank and the east
stack, the 40 um between that bank and bank 6, and the 8 um strips between the
die edge and both stacks. Everything that the east stack exchanges with the
inside corner has to pass the first of these. At global route 527 nets
crossed it there, and 23 more ran north in the east strip.

Fix. The floorplan now sizes that way from the traffic. The 550 nets are
given Metal4 alone at the router's adjusted capacity (0.48 um pitch, 0.85 of
the tracks), because Metal2 serves the pins of the cells placed in the way,
and both halos are added. That gives 351 um, and the bank moves 187 um west
(east edge at 1,227 um, 195 um west of the inside corner). The strips beside
both stacks are routing obstructions on Metal2 to Metal5 from the global
route stage on. The floorplan check now holds the way to 330 to 380 um and the
bank a channel below the west stack.

Trials at global route, with the strips closed, bore the width out: a way of
297 um (527 nets on Metal4, no halos) left 805 tracks, 351 um left 150 and 401 um
left 217. At the old height the moved bank left its read-data registers
without rows, since bank 6 then overhangs most of its pin edge by 40 um. The
registers landed up to 600 um from their pins behind chains of ``buf_1``, and
the flow's setup slack at slow fell to +0.82 ns (bank read data to
``u_column_enables.capture_data[10]``). The bank therefore sits a full channel
(100 um) below the west stack, and its registers are held beside their pins
as in the other channels. It now spans x 442 to 1,227 um and y 701 to
766 um. That run is the one signed off.

After repair, global route left 126 gcell edges over their adjusted capacity, by 134 tracks in
all, and every one of them with free tracks (the log line is among the tools' log excerpts).

.. list-table::
   :header-rows: 1

   * - tracks over the adjusted capacity
     - route-2
     - route-3
   * - way between the column enable bank and the east stack
     - 1,459
     - 74
   * - gap (now channel) between that bank and bank 6
     - 984
     - 0
   * - strips between the die edge and both stacks
     - 709
     - 0
   * - elsewhere (route-3: the mouth of the channel between banks 4 and 6)
     - 319
     - 60
   * - total, on gcell edges
     - 3,471 on 1,607
     - 134 on 126

No edge has more wires than free tracks. One edge is 4 tracks over its
adjusted capacity and the others 1 or 2. Detailed routing ends with 0
violations after 7 passes (``route-2`` took 5). Floorplan to hand-off views
took 1.7 minutes on 8 threads.

Sign-off (``signoff run -j 8 --record``, extra DRC rules on) passes and took
32 minutes, nearly all of it in DRC::

    PASS  slack        39 of 39 items passed, 222 s
    PASS  clocks       16 of 16 items passed, 361 s
    PASS  routing      6 of 6 items passed, 525 s
    PASS  ir           2 of 2 items passed, 566 s
    PASS  lvs          11 of 11 items passed, 776 s
    PASS  drc          3 of 3 items passed, 1933 s
    SIGNOFF PASS exseq_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The tightest setup path at slow is still a window bank's read data into its
own capture register (``gen_bank[6]``, ``A_DOUT[13]`` to ``capture_data[13]``,
+1.504 ns), as on ``route-2``. The column enable bank's paths are no longer
near the top. Setup at slow is 52 ps below ``route-2``, which is 0.6% of the
period, and the wires are 3% longer. Hold, the clocks and the hold cells are
slightly better.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route-2
     - route-3
   * - setup WNS func, slow / typical / fast
     - +1.56 / +3.01 / +3.37 ns
     - +1.50 / +3.00 / +3.35 ns
   * - setup WNS shift, slow
     - +2.82 ns
     - +3.00 ns
   * - hold func and shift, slow / typical / fast
     - +0.20 / +0.12 / +0.042 ns
     - +0.20 / +0.10 / +0.044 ns
   * - hold cells, share of cell area
     - 931, 1.53%
     - 860, 1.46%
   * - cell area (without fill)
     - 833,432 um2
     - 831,681 um2
   * - wire length
     - 3.18 m
     - 3.28 m
   * - clock latency, skew, port skew (slow)
     - 2.02, 0.34, 0.17 ns
     - 1.92, 0.28, 0.13 ns
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - static IR drop, power
     - 0.11%, 54.3 mW
     - 0.08%, 54.0 mW
   * - verdict
     - PASS
     - PASS

The project's own checks (``make checks``) pass on the final layout: X after
reset, the scan flush through all nine chains (978 or 979 flops on
``clk_core`` and 610 on ``clk_ring``), the hold-buffer share (1.46% against
8%) and the clock report (``clk_core`` register skew 0.28, 0.17 and 0.11 ns
at slow, typical and fast). The flow's own estimate read +1.54 ns of setup at
slow and +0.07 ns of hold at fast. Not checked: the kit's density rules (the
block has no metal fill) and the insides of the SRAMs. The way's width was
measured on the ``route-2`` placement only, so the remaining 134 tracks show
that the traffic has moved a little with the bank.

.. image:: route-3.png
