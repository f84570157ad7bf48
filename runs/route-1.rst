Route 1: clock tree, routing and the first whole sign-off
=========================================================

Run ``route-1`` took the placed database of the RTL before the ring changes
(28,004 cells, outline 2,360 x 1,880 um) through the clock tree, global and
detailed routing, fill, the GDS merge and the hand-off views, and ran the
whole sign-off on it.

Clock tree. The nine SRAM clock pins leave ``clk_core`` while the tree is
built, with at most 8 sinks a leaf and a skew bound of 0.15 ns. Each is then
fed by a buffer at its pin from the tree net that brings it nearest 0.55 ns
ahead of the mean arrival at the registers that drive the SRAM. The leads
came out at 0.46 to 0.56 ns. Latency is 2.01 to 2.12 ns with 102 ps of skew.
After the tree the constraints are read again, so the port budgets count
from the mean arrival of the tree that stands, and setup and hold are
repaired at both corners (slow with 1.12 times the nominal capacitance, fast
with 0.88, as sign-off extracts).

Memory views. The platform's SRAM Liberty gives the read data's capacitance
limit as 6.4e-14 in picofarads, so every DOUT net broke it and placement
repair chased 576 false violations. The flow now reads run-time copies with
the kit's 0.064 pF. With that and the corner capacitances, placed setup
slack went from +0.63 to +1.05 ns.

Notch. The first detailed route closed everything but 174 shorts (128 on
Metal3, 46 on Metal2), each where one of the 87 formatter pins on the notch
edges touches the routing obstructions over the notch. Without the
obstructions a wire ran along the notch's south edge outside the die (2
markers). The global route stage now moves each metal obstruction into the
notch by that layer's spacing, and the route closes with 0 violations in 5
iterations (10 s).

Congestion. Global routing leaves 1,295 gcell edges over the adjusted
capacity (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) by 3,293 tracks,
all of them with free tracks, so nothing overflows the real capacity. The
excess sits where the floorplan narrows the way between the legs: the 160 um
gap between the column enable bank and the east stack, the 40 um gap between
that bank and bank 6, and the 8 um strips between the die edge and both
stacks, which carry the write data to the west channels. Flat adjustments of
0.2 still leave 903 tracks over; only none at all leaves nothing. A wider way
past the column enable bank is a floorplan change and was not made here.

Sign-off (``signoff run -j 8``, extra rules off) took 13 minutes::

    FAIL  structure    5 of 6 items passed
            fail drivers: 9 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
    PASS  slack        39 of 39 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL exseq_slice (not signed off): 28 passed; failed: structure, record

Synthesis buffers the tie cell of each ``scan_out`` bit. Scan stitching moved
the port to the chain but left those buffers driving the old net, and a
netlist written from the layout gives that net the port's name, so the port
had two drivers. Stitching now removes the dead buffers and the tie behind
them.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (ideal clocks)
     - route-1 (sign-off)
   * - setup WNS at slow, func
     - +0.63 ns
     - +1.59 ns
   * - hold at slow / typical / fast
     - -0.66 / - / -0.27 ns
     - +0.21 / +0.12 / +0.061 ns
   * - hold cells, share of cell area
     - 0
     - 887, 1.50%
   * - router violations, DRC markers
     - -
     - 0, 0
   * - static IR drop
     - -
     - 0.07%

Not run: the kit's extra DRC rules and the density rules.
