=====================================
rosewood-exseq slice: release history
=====================================

Each release was judged twice: first by whole sign-off runs with the
kit's extra DRC rules, whose figures go into ``runs/signoff.csv``, and then
by one ``make release`` from a fresh clone with an empty build folder and
an empty home folder, whose record check compares its figures with those.
After the commit of its clean rebuild, each release changed only the
README, the integration notes, the specification, the run records and the
run table, and release 1.0 its layout picture as well. Earlier READMEs name
releases 1.0 to 1.2 by the commit of their clean rebuild.

.. list-table::
   :header-rows: 1

   * - release
     - last commit
     - whole runs, built at
     - clean rebuild, from
   * - 1.0
     - ``973f9b0``
     - route-7 and eco-b-2, ``6e1a550``
     - clean-2, ``6e346e0``
   * - 1.1
     - ``73b1faf``
     - route-8, eco-b-3, metal-a1-1 and metal-b1-1, ``37708ad``
     - clean-3, ``ed17e31``
   * - 1.2
     - ``0280db7``
     - route-9, eco-b-4, metal-a1-2 and metal-b1-2, ``435e6e5``
     - clean-4, ``6bf3a74``
   * - 1.3
     - ``0bc2964``
     - route-10, eco-b-5, metal-a1-3 and metal-b1-3, ``9b50993``
     - clean-5, ``2098c69``
   * - 1.4
     - ``069ec6b``
     - route-11 and eco-b-6, ``8b39db7``; metal-a1-4 and metal-b1-4,
       ``3cb560d``
     - clean-6, ``dc1149b``
   * - 1.5
     - ``1ebb4e2``
     - f-1, ``14df66a``; A, B, A1 and B1 as in 1.4
     - clean-9, ``3ec8d0b``
   * - 1.6
     - ``6a5f656``
     - route-12, eco-b-7, metal-a1-5, metal-b1-5 and f-5, ``93a22a6``
     - clean-10, ``d14fea2``

Every release stays buildable from its commit, which holds its RTL,
constraints, flow and its own copies of the locked files: ``make`` in a
fresh clone rebuilds its layouts from the RTL. Sign-off's lock check,
however, compares those copies with the current lock. Releases 1.0 to 1.3
carry older limits files, so their lock check would fail if they were
judged today. Release 1.4's limits file equals today's but the commit has
no limits file for derivative F, and how the lock check takes that was not
tried. Each clean rebuild was run when its release was made and stands as
that release's sign-off, and none has been repeated since. Release 1.5
rebuilt release 1.4's four layouts byte for byte, so those also stand at
``3ec8d0b``.

Release 1.6: transfer resets at the receiving clock's edges
===========================================================

- A reset of one domain now holds the other domain's side of both
  transfers at that side's own clock edges instead of clearing it
  asynchronously, and the copy comes four cycles after the capture
  (specification, Resets and Transfers). No register that a copy, a
  copy's clock gate or the TRANSFER reply reads can change between two
  edges of the receiving clock, so a configuration set, a column enable
  word, a status copy or the TRANSFER reply is old or new, never a mix.
- The core no longer has a synchronizer of ``rst_ring_n``. It learns of a
  ring reset from the ring side's run flag, and after its own reset waits
  until it has seen the ring side held and running again.
- New own checks: the reset-domain check on the synthesized netlist (38
  crossing groups on release 1.5's RTL, none but the ring's synchronizer of
  the core reset now) and the reset-edge bench, each with its bad copy, in
  ``make checks`` and CI.
- Every configuration was laid out again. The window taps aim at 0.62 ns
  instead of 0.70 ns, after a first layout put bank 1's lead at 50% of the
  insertion delay. F's taps beyond 500 um drive their memory through a
  repeater, after a first layout missed a memory clock pin's transition
  limit at fast. The B stepping's ECO and metal revision 1's ECO ran
  unchanged on the new A. F's cell area is still over its goal (894,990
  um2, run f-5) and pending.
- The interface states the formatter's 726-row bound on the state that a
  pass leaves, and closes six open points (DROPPED_ROWS, the enable
  registers' read-back, a commit during a core reset, when a frame starts,
  TRANSFER during a core reset, the first ring bit after a ring reset).

Run records: route-12, f-5, clean-10.

After ``6a5f656`` the interface states that a block request gives way to a
core reset: the formatter may drop a request that waits when ``rst_core_n``
falls, and the first request accepted after the reset is for block 0, as
the specification's section Window requires. A comment in the case
generator was corrected to match. No RTL, constraint, flow script, test
case or layout changed.

Release 1.5: derivative F
=========================

- Derivative F (``exseq_slice_f``) is metal revision 1's RTL with each
  window bank on two 256x64 macros behind a half-select register, at
  150 MHz, on an L of its own (specification, Derivative F).
- F meets every limit and goal but the cell area: 897,912 um2 against at
  most 880,000 um2 (run f-1). Three attempts did not close it (run record
  f-area), so the goal stands in ``signoff/pending``, F's verdict is
  SIGNOFF OPEN, and F is not signed off.
- Finding T1 of the design review (the outline) is answered as its table
  lists. T2 (the cell area) is open.
- The shared flow scripts take the memories, the floorplan script, the
  hand-off modes and the recovery bounds as variables with A's values as
  defaults. A's layout came out byte for byte as before (run clean-9).
- The project's open items are in ``signoff/pending`` alone, because
  sign-off accepts a single list.

Run records: f-1, f-area, clean-9 (with the unfinished clean-7 and clean-8).

After ``1ebb4e2`` the README was cut to a hand-off page, this history and
the specification's section Verification and sign-off were written, and
run route-11's picture was rendered again from its layout. No source,
constraint, flow script or layout changed.

Release 1.4: the 140 MHz grade
==============================

- A, B, A1 and B1 are signed off in ``func_140`` at 7.143 ns, first, and
  in ``func`` at 8.474 ns on the same layouts, with the same RTL, outline,
  memories, pins, grid, spares and scan (run record route-11).
- Setup at slow in ``func_140`` is +0.287 ns on A and +0.284 ns on B,
  where release 1.3's layouts failed by 0.194 and 0.192 ns. Release 1.3's
  worst path, ``fmt_ready`` through the FIFO's pop logic, is sized for
  7.143 ns, and the worst path of both grades is now the window read of
  bank 7. The whole runs route-11 and eco-b-6 were judged at ``56273d3``.
- Each memory tap sits beside the driver of the tree net it taps, and the
  tree's upper levels are inverters. ``clk_core`` skew is 7.3% / 8.9% /
  10.6% of the mean insertion delay at slow, typical and fast, against
  13.7% / 13.2% / 14.5% in release 1.3 (run record route-11).
- Power recovery keeps 0.36 ns of setup slack, which a step of the final
  stage checks on the extracted parasitics.
- Metal revision 1's ECO keeps the wires of nets that only gain a spare's
  input. Its spare path has +2.00 ns at 7.143 ns on A1 and B1.
- The hand-off views carry the constraints of both grades.
- Findings S1 to S3 of the design review's table Release 1.4 plan are
  answered as that table lists.

Run records: route-11, clean-6.

Release 1.3: power and area recovery
====================================

- A bank of the window is read only when the word takes a mirror from it,
  2.25 reads an issued word on the workload instead of 4.
- The 776 bad flags and the 12 FIFO registers sit behind clock gates. The
  four status counters stay on the free-running clock.
- Near tied pins share one held tie cell: 1,227 tie cells instead of 7,123.
- Combinational cells with slack to spare are sized down after the last
  repair.
- Power on the workload fell from 54.09 to 33.63 mW and cell area from
  885,366 to 844,930 um2 on A, under the new goals of 46.0 mW and
  850,000 um2 (run record route-10, against clean-4).
- The crosstalk step treats tie nets into reset, set and memory pins as
  reset nets, and stops on such a net with over 200 um of routed wire.
- The bench case ``bad_groups`` puts bad rows into every group of bad
  flags.
- Findings P1 to P4 are answered as the design review lists.

Run records: route-10, clean-5.

Release 1.2: clock and reset nets on routing rules
==================================================

- Clock nets of the root, trunk, gate, upper and tap levels route at twice
  the minimum spacing, and at twice the width on Metal4 and Metal5. The
  reset trees' nets above the leaves route at twice the spacing. The
  ruled list is the same on A, B, A1 and B1.
- The ``clk_core`` trunk is placed before the tree is built.
- The router's crosstalk estimate flags no clock or reset net on any of
  the four layouts, and it stops the base flow, the B stepping's ECO and
  each metal ECO on a flagged one.
- The metal ECO fails if any clock or reset net's wires or rule changed.
- Findings N1 to N4 are answered as the design review lists.

Run records: route-9, clean-4.

Release 1.1: spare cells and metal revision 1
=============================================

- The base layout of both steppings carries 116 groups of spare cells,
  with every register within 100 um of a group (run record route-8).
- Metal revision 1 (A1 and B1), in which BLANKED_WORDS holds at 65,535
  instead of wrapping, is one ECO script on the routed A or B database
  that uses 13 spare cells and adds, moves or resizes no cell.
- The bench run ``rows`` drives BLANKED_WORDS past 65,535.
- The synchronized resets reach their registers through planned buffer
  trees.
- Findings M1 to M4, F4 and F5 are answered as the design review lists.

Run records: route-8, metal-1, clean-3.

Release 1.0: both steppings
===========================

- The A stepping (``exseq_slice``) and the B stepping (``exseq_slice_b``,
  an ECO on the routed A database) are signed off at 118 MHz.
- The bench run ``wrap`` crosses the 4,096-row wrap, and the RTL reads no
  array past its end (findings C7, F1 and F2).
- The integration notes list what the chip must check.
- The locked limits hold the frozen outline's bounding box as a goal.

Run records: synth-1, place-1, route-1, route-2, groute-1, route-3,
eco-b-1, clean-1, route-4 (routes 4 to 7), clean-2.
