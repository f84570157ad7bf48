ECO B 1: hold at 60 ps and transitions within 0.8 ns
=====================================================

Run ``eco-b-1`` made the B stepping from the routed ``route-3`` layout with
``eco/b_stepping.tcl`` and signed it off under its own configuration. The B
stepping raises hold uncertainty from 40 to 60 ps on every clock and lowers the
transition limit on core nets from 1.2 to 0.8 ns. Its constraints source the A
stepping's for each mode and set those two values again.

Cause. Timed with the B constraints, the A layout still met hold at both
corners, but with less than a buffer's worth to spare at fast (+0.024 ns). It
broke the new transition limit at 46 pins on 16 nets at slow, up to 1.08 ns.
Twelve are long nets of one to three loads behind ``buf_2`` and ``inv_2``
repeaters. Four are driven straight from a capture register of a window bank
or of the column enable bank (``sdfrbpq_1``). In the
first trial on the ``route-2`` layout one of them was a net that a tie cell
holds high through a tree of buffers (the reset pins of unreset registers).
The router's timer puts no transition on such a net, so repair_design never
saw it, while sign-off timed it at 1.18 ns.

Fix. The ECO reads the A database and its extraction at both corners and
repeats a round of repair until a round changes nothing (at most three):

- repair_design with a 20% slew margin, so 0.64 ns for the router's timer;
- every buffer and inverter under a tie cell sized up until the delay
  calculator gives it a transition within the same target at both corners;
- hold repair with a 0.03 ns margin, and a setup repair that only sizes and
  buffers, with no cell moves;
- unchanged cells locked while the new and resized ones are legalized, the
  wires of their nets removed, then an incremental global and detailed route
  and a fresh extraction.

A margin of 10% was not enough. A rerouted 600 um net read 0.72 ns in the
router's timer and 0.82 ns at sign-off, because the two time long resistive
wires differently. In one round the incremental router also lengthened nets
that the ECO had not touched, among them one under a tie cell whose transition
went from about 0.7 to 1.0 ns. The second and third rounds repair what the
reroute left.

::

    REPORT round 1: 227 cells new or resized, 0 steps up in constant trees
    REPORT round 1: 444 nets rerouted
    REPORT round 2: 19 cells new or resized, 1 steps up in constant trees
    REPORT round 3: 6 cells new or resized, 0 steps up in constant trees
    REPORT eco cells added 180, removed 0, resized 71, moved 22 of 40952 (0.054%)
    hold-share: PASS, 986 hold cells of 13054.6 um2 in 41132 cells of 833170.7 um2, 1.57% against 8.00%

The 180 new cells are 126 hold buffers and 54 buffers for transitions. Of the 71
resized cells, 20 are delay cells that hold repair made one step slower, and the
rest are repeaters and two gates. Every moved cell is a resized one except a tie
cell beside bank 6. The ECO stage takes under a minute on 8 threads, and gives
the same DEF byte for byte when it is run again. The B netlist is proved equal
to the RTL by the equivalence job of the B stepping in 7 s. The same job on a
copy with one NAND gate turned into an AND gate fails.

The whole sign-off of the B configuration took 36 minutes, 35 of them in DRC::

    PASS  electrical   19 of 19 items passed, 216 s
    PASS  slack        39 of 39 items passed, 221 s
    PASS  frozen       8 of 8 items passed, 270 s
    PASS  drc          3 of 3 items passed, 2094 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS exseq_slice_b: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (B constraints)
     - A (``route-3``)
     - B (``eco-b-1``)
   * - pins over 0.8 ns at slow, worst core net
     - 46, 1.08 ns
     - 0, 0.65 ns
   * - hold, fast / slow
     - +0.024 / +0.176 ns
     - +0.055 / +0.224 ns
   * - setup, slow
     - +1.50 ns
     - +1.53 ns
   * - hold cells, share of cell area
     - 860, 1.46%
     - 986, 1.57%
   * - cells added, resized, moved
     -
     - 180, 71, 22 (0.054%)
   * - clk_core register skew, slow / fast
     - 0.281 / 0.109 ns
     - 0.283 / 0.109 ns
   * - verdict
     - PASS (A constraints)
     - PASS

The B stepping freezes ports, pins, pin order, outline, logic, the clock tree
and the grid's TopMetal1 straps with their vias, and sign-off finds none of
them changed. No clock buffer was resized. The memories keep their places,
which the ECO checks itself. The frozen check has no class for macros alone,
and its placement class would also count the 22 cells that the ECO moves.

Not checked: the transition on a net under a tie cell is judged at its driver,
without the wire's own degradation, which reached 0.15 ns on the memories' BIST
pins (those pins keep the A stepping's nets and Liberty limits). The A column
was not a run of the command. Its hold figures are the A sign-off's less the
added 20 ps, and its transitions come from a session of sign-off's timer on the
A layout with the B constraints. Hold share and skew are the project's own
checks on each layout.
