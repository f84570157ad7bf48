Placement 1: the L floorplan on the full RTL
============================================

Run ``place-1`` took the first synthesis (commit ``faeff93``, 30,055 cells)
through floorplan, scan swap, grid, global placement with scan stitching and
detailed placement, with ideal clocks.

Outline. The east stack of four 512x64 banks with its channel and halos is
1,005 um tall and must fit the lower leg, so H = 1,880 um. W then follows
from 52% utilization of the L's core (cells and macros over the core):
2,360 x 1,880 um, with the notch from x = 1,416 um and y = 1,034 um. Even
banks stack on the west edge (0, 2, 4, 6 from the top) and odd banks on the
east edge of the lower leg (1, 3, 5, 7), so the four banks of every mirror
word (b, b+1, b+3, b+4) are always two on each stack. The column enable bank
lies in MX below the west stack, about 70 um west of the corner line.

Capture registers. In a first placement the placer pulled the SRAM capture
registers up to 730 um from their DOUT pins, toward the channel mouths,
which spends the 1.2 ns that the read path leaves. The flow now fixes the
1,257 SRAM interface registers on channel rows beside their own pins before
global placement (``flow/bank_registers.tcl``). Slack at slow went from
+0.70 to +1.00 ns on that run.

Grid. A Metal5 strap across the standard-cell rows blocks the via stacks of
the rails next to it, and the grid generator then left rails unconnected.
The rails therefore join the TopMetal1 straps directly, and Metal5 straps at
a 12 um pitch run only over the SRAMs, where they cross the macros' Metal4
supply pins. The TopMetal1 straps are 3.2 um wide, because the generator
ends a strap 1.64 um short of an edge and wider straps reached the notch.

.. list-table::
   :header-rows: 1

   * - figure (func, ideal clocks)
     - place-1
   * - setup WNS at slow, clk_core
     - +0.63 ns (row generator)
   * - setup TNS at slow
     - 0
   * - hold at slow / fast, clk_core
     - -0.66 / -0.27 ns (SRAM inputs only)
   * - reset bound (8 ns maximum delay)
     - +1.60 ns
   * - utilization of the L, floorplan / placed
     - 52.0% / 57.0%
   * - scan chains
     - 8 x 974 or 975 on clk_core, 578 on clk_ring
   * - trial global route
     - routable, 1.1% of the die over capacity

Every hold miss is at an SRAM input, as planned: the clock tree taps the
SRAM clock pins early and hold repair takes the rest. Placement checked
clean (``check_placement``), the floorplan check passed at the floorplan,
global and placed stages, the equivalence proof of the placed netlist passed
in about 10 s, and the early sign-off on the global placement's DEF passed
lock, sdc, constrained and exceptions.

Not run here: clock tree, routing and every check that needs them.

.. image:: place-1.png
