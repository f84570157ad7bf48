Global route 1: where the excess over the adjusted capacity comes from
=====================================================================

The global route of ``route-2`` ends with 3,471 tracks over the adjusted
capacity on 1,607 gcell edges, all with free tracks. This run, in a scratch
copy of the flow, tried two changes at the global route stage to find out
what that excess needs. Neither is in the flow.

Excess by place on ``route-2``:

.. list-table::
   :header-rows: 1

   * - place
     - tracks over
   * - gap between the column enable bank and the east stack (160 um)
     - 1,459
   * - gap between the column enable bank and bank 6 (40 um, all halo)
     - 984
   * - strips between the die edge and both stacks (8 um)
     - 709
   * - elsewhere
     - 319

The edge strips carry the write data from the raster writer, which sits by
the raster pins, to the west channels, and the same kind of traffic on the
east. Blocking the strips with routing obstructions on Metal2 to Metal5 moved
that traffic into the 40 um gap under bank 6. The excess stayed at 3,378
tracks, and 10 gcell edges near (634, 835) um then had more wires than free
tracks, which is a real overflow.

Layer adjustments alone don't remove the excess either: flat 0.2 leaves 903
tracks, and only no adjustment at all leaves none.

Moving the column enable bank 200 um west (its east edge then 208 um from the
inside corner) opens the east gap to 340 um. With the strips blocked as well,
the excess falls to 124 tracks:

.. list-table::
   :header-rows: 1

   * - figure (flow's estimate)
     - route-2 floorplan
     - bank 200 um west, strips blocked
   * - tracks over the adjusted capacity
     - 3,471
     - 124
   * - router violations after detailed route
     - 0
     - 0
   * - setup WNS at slow, func
     - +1.55 ns
     - +1.51 ns
   * - hold at fast
     - +0.06 ns
     - +0.05 ns
   * - hold cells
     - 931 (1.53%)
     - 740 (1.27%)

The floorplan check holds the column enable bank's east edge within 60 um of
the corner, so this move is a change of the floorplan rule and stays out of
the flow. With the present floorplan, detailed routing closes clean in 5
iterations, which shows the real tracks are enough. Sign-off was not run on
the trial layouts.
