Route 9: clock and reset nets on routing rules
==============================================

Runs ``route-9`` (A), ``eco-b-4`` (B), ``metal-a1-2`` (A1) and
``metal-b1-2`` (B1) were built from commit ``435e6e5`` and judged by whole
sign-off runs with the kit's extra DRC rules, which also recorded their
figures in ``runs/signoff.csv``. Release 1.1 is run ``clean-3`` (commit
``ed17e31``), whose layouts give the "before" below. The RTL, constraints,
floorplan, memories, pins, grid, spares and scan are those of release 1.1.

Before
------

The router's crosstalk estimate, run on each release 1.1 final layout with
its own extracted parasitics, flags one net on all four:

.. list-table::
   :header-rows: 1

   * - net
     - ``core_reset_tree_L5_2``, level 5 of the core reset tree (4 buffers
       above the registers)
   * - share of the supply
     - 0.62 on A, B, A1 and B1
   * - driver
     - ``sg13g2_buf_8``
   * - wire
     - 999 um: Metal5 491, Metal4 476, Metal3 28, Metal2 5 um
   * - capacitance
     - 118.7 fF, of which 67.4 fF to neighbours
   * - main neighbours
     - ``net11448`` 7.5 fF over 130 um, ``net8162`` 4.5 fF over 102 um,
       ``net7779`` 4.0 fF over 93 um (run lengths within 1 um)

Its two loads lie 476 um apart straight above and below the column enable
bank, and no vertical layer crosses a memory, so the net ran east round the
bank's end. On global routes the estimate flagged six nets, 0.65 to 0.73,
and four of them were lower levels whose loads straddled the same bank
(``core_reset_tree_L2_8``, 278 um of half perimeter, routed 1,679 um;
``core_reset_tree_L1_61``, 175 um, routed 995 um). Among clock nets the
estimate judges only the nine taps into the SRAMs, and it flagged none.

Global-route demand by region on the release 1.1 layout, as the share of
each layer's tracks that the route guides fill, and gcells over the
adjusted capacity (``scripts/region_congestion.py``)::

    west channel mouth y 1057-1157: Metal2 46%, Metal3 61%, Metal4 68%, Metal5 64%; over 0
    west channel mouth y 1580-1680: Metal2 34%, Metal3 48%, Metal4 50%, Metal5 54%; over 0
    east channel mouth y 199-299:   Metal2 15%, Metal3 44%, Metal4 30%, Metal5 50%; over 0
    east channel mouth y 722-822:   Metal2 24%, Metal3 56%, Metal4 34%, Metal5 59%; over 0
    inside corner:                  Metal2 34%, Metal3 36%, Metal4 45%, Metal5 24%; over 0
    past the column enable bank:    Metal2 37%, Metal3 48%, Metal4 52%, Metal5 38%; over 14
    elsewhere:                                                                     over 10

Clock wire by tree level on the A layout, before and after:

.. list-table::
   :header-rows: 1

   * - clock and level from the port
     - release 1.1: nets / wire
     - release 1.2: nets / wire, of them ruled
   * - ``clk_core`` L0
     - 1 / 30 um
     - 1 / 25 um, ruled 1 / 25 um
   * - ``clk_core`` L1
     - 1 / 853 um
     - 1 / 493 um, ruled 1 / 493 um
   * - ``clk_core`` L2
     - 1 / 1,131 um
     - 1 / 505 um, ruled 1 / 505 um
   * - ``clk_core`` L3
     - 3 / 1,036 um
     - 1 / 2,295 um, ruled 1 / 2,295 um
   * - ``clk_core`` L4
     - 4 / 3,701 um
     - 4 / 6,336 um, ruled 4 / 6,336 um
   * - ``clk_core`` L5
     - 9 / 2,793 um
     - 18 / 5,247 um, ruled 18 / 5,247 um
   * - ``clk_core`` L6
     - 14 / 895 um
     - 39 / 1,279 um, ruled 39 / 1,279 um
   * - ``clk_core`` L7
     - 15 / 2,071 um
     - 51 / 12,084 um, ruled 51 / 12,084 um
   * - ``clk_core`` L8
     - 24 / 5,549 um
     - 116 / 35,977 um, ruled 33 / 14,306 um
   * - ``clk_core`` L9
     - 62 / 12,450 um
     - 650 / 84,824 um, ruled 0 / 0 um
   * - ``clk_core`` L10
     - 151 / 39,957 um
     - 562 / 74,287 um, ruled 0 / 0 um
   * - ``clk_core`` L11
     - 870 / 77,605 um
     - 
   * - ``clk_core`` L12
     - 838 / 76,701 um
     - 
   * - ``clk_ring`` L0
     - 1 / 504 um
     - 1 / 257 um, ruled 1 / 257 um
   * - ``clk_ring`` L1
     - 1 / 568 um
     - 1 / 897 um, ruled 1 / 897 um
   * - ``clk_ring`` L2
     - 1 / 510 um
     - 1 / 348 um, ruled 1 / 348 um
   * - ``clk_ring`` L3
     - 3 / 944 um
     - 3 / 788 um, ruled 3 / 788 um
   * - ``clk_ring`` L4
     - 5 / 1,445 um
     - 6 / 1,708 um, ruled 6 / 1,708 um
   * - ``clk_ring`` L5
     - 16 / 3,316 um
     - 22 / 2,818 um, ruled 0 / 0 um
   * - ``clk_ring`` L6
     - 79 / 6,838 um
     - 78 / 7,562 um, ruled 0 / 0 um


Clock wire of release 1.1 by kind of net (A, ``clk_core`` and
``clk_ring``): root 4 nets and 1,955 um, gate 16 and 4,602 um, upper 154
and 43,432 um, tap 9 and 348 um, leaf drivers 278 and 66,702 um, leaves
1,638 and 121,858 um. The first branch point of ``clk_core``
(``clkbuf_1_0_0``) stood at the column enable bank's east end, in the
place where global routing was over its adjusted capacity, and the
trunk to it ran 853 um up the bank's east edge.

What changed
------------

- ``clk_core`` trunk: three held ``sg13g2_buf_16`` from the port up the
  middle of the way between the column enable bank and the east stack,
  placed before the tree is built, with the first branch 80 um above the
  bank (specification, Clock and reset distribution). The tree is built
  below it to 0.08 ns of skew on estimates from the kit's extraction rules.
  No tracks are reserved for it: the trunk's nets are held two-pin nets on
  the rule, and the global route leaves more than 29% of every layer's
  tracks free at each channel mouth, the corner and past the column enable
  bank (table below).
- Rules by name after the last repair that sizes or buffers the tree:
  ``clock_rule`` on root, gate, upper and tap nets, ``reset_rule`` on the
  reset trees' nets above the leaves.
- Reset trees: clusters cut across a memory with loads above and below it,
  leaves filled to 6 of 8 loads, clusters wider than 1,000 um halved,
  drivers sized for the sum of their wire to the loads.
- The crosstalk estimate runs after the base flow, the B stepping's ECO and
  each metal ECO, each in a session of its own, and stops the stage on a
  flagged clock or reset net.
- The B stepping's ECO lifts ``clock_rule`` off its nets around its repairs
  and restores it before it routes; it writes the lists of ruled and held
  nets. In this run it resized no clock buffer.
- The metal ECO writes the same lists, and its make step fails if any clock
  or reset net's wires or any rule changed against its start. Both ECO
  scripts are otherwise unchanged.

Trials
------

Each was judged on the routed layout with the estimate, the clock report
at slow and a B built from it. The first three left the estimate clear
only by chance or broke a clock limit.

- Rules alone (commit ``d645b01``): the estimate cleared on A, B, A1 and B1,
  and the whole sign-off runs of all four passed. A trial that only added
  the trunk, with the same reset trees, then had
  ``core_reset_tree_L3_2`` (2,059 um) at 0.65 and ``core_reset_tree_L5_2``
  at 0.63, so spacing alone did not remove the cause.
- Reset clusters halved beyond 700 um: 11 levels and 1,018 buffers for the
  core reset, too deep for the gain. Beyond 1,000 um, with the cuts across
  memories and leaves at 6 of 8: no reset net over 872 um and no flag on A,
  B, A1 or B1, but the clock tree, built on the platform's wire estimates,
  came out with 0.380 ns of skew at slow and one tap leading by 0.746 ns.
- The tree built on extraction-rule estimates with a 0.08 ns bound: 0.243 ns
  of skew, but a ``buf_2`` driving a 544 um reset net beside a clock net was
  flagged at 0.62. Setting the clock wire's resistance and capacitance
  before the tree changed nothing, since the builder prices its trunks by
  the layers they will route on, and evening out the tree on global routes
  took the taps' lead for skew (hold slack at fast 75 to 44 ps), so neither
  went in.
- Drivers sized for half the perimeter of their net (commit
  ``6530f33``): clear on all four final layouts, but the B stepping's own
  first repair flagged a 534 um ``buf_2`` net at 0.67. Sized for the sum
  of the wire to each load instead, the B stepping's repair then flagged
  the ring reset tree's root net, which carried no rule, at 0.66. With the
  rule on the root nets as well, nothing was flagged: run route-9.

After
-----

The estimate flags no clock or reset net, and no other net, on A, B, A1
and B1, and the B stepping's ECO printed no flag in its own repairs either.
On global routes, before extraction, it still flags one reset net at 0.64
(the log line is among the tools' log excerpts).

161 clock nets carry ``clock_rule`` with 46.3 mm of wire (Metal5 62%,
Metal4 35%), and 154 reset nets carry ``reset_rule`` with 28.4 mm. The
longest reset tree net is 989 um, against 1,679 um before. The ruled list
is the same on all four layouts (``make ruled-list``).

Global-route demand by region, as the share of each layer's tracks that
the route guides fill (of which ruled nets), and gcells over the adjusted
capacity (``make congestion``)::

    west channel mouth y 1057-1157: Metal2 46% (0%), Metal3 59% (2%), Metal4 70% (7%), Metal5 68% (3%); over 0
    west channel mouth y 1580-1680: Metal2 33% (0%), Metal3 51% (0%), Metal4 52% (2%), Metal5 53% (1%); over 1
    east channel mouth y 199-299:   Metal2 13% (0%), Metal3 41% (1%), Metal4 30% (0%), Metal5 53% (1%); over 0
    east channel mouth y 722-822:   Metal2 26% (1%), Metal3 57% (1%), Metal4 41% (0%), Metal5 61% (2%); over 0
    inside corner:                  Metal2 34% (0%), Metal3 37% (1%), Metal4 47% (3%), Metal5 26% (2%); over 0
    past the column enable bank:    Metal2 37% (0%), Metal3 47% (1%), Metal4 55% (4%), Metal5 39% (3%); over 21, 4 with a ruled net
    elsewhere:                                                                                          over 3

Release 1.1 had the same demand within 3 points at each place, 14 gcells
over the adjusted capacity past the column enable bank and 10 elsewhere.
In both, every gcell over its adjusted capacity had free tracks, and
detailed routing ended with no violation.

Before and after
----------------

Release 1.1 is run clean-3 (commit ``ed17e31``, equal to the whole runs
route-8 and eco-b-3); release 1.2 are the whole runs route-9 and eco-b-4
(commit ``435e6e5``). Slack is the functional mode's at slow / typical /
fast; B's hold slack is with its 60 ps of hold uncertainty. Clock figures
come from the project's clock report, without derating.

.. list-table::
   :header-rows: 1

   * - figure
     - A, 1.1
     - A, 1.2
     - B, 1.1
     - B, 1.2
   * - setup slack
     - +1.607 / +2.995 / +3.359 ns
     - +1.538 / +2.999 / +3.352 ns
     - +1.607 / +2.996 / +3.359 ns
     - +1.540 / +2.998 / +3.350 ns
   * - hold slack
     - +0.220 / +0.136 / +0.078 ns
     - +0.086 / +0.053 / +0.033 ns
     - +0.276 / +0.145 / +0.069 ns
     - +0.217 / +0.120 / +0.053 ns
   * - ``clk_core`` skew
     - 0.232 / 0.146 / 0.095 ns
     - 0.159 / 0.108 / 0.079 ns
     - 0.234 / 0.147 / 0.096 ns
     - 0.156 / 0.105 / 0.078 ns
   * - ``clk_core`` mean insertion delay
     - 1.911 / 1.187 / 0.779 ns
     - 1.679 / 1.039 / 0.674 ns
     - 1.912 / 1.187 / 0.779 ns
     - 1.678 / 1.039 / 0.674 ns
   * - memory tap lead, least to most
     - 0.531-0.552 / 0.331-0.343 / 0.216-0.222 ns
     - 0.515-0.624 / 0.324-0.391 / 0.212-0.257 ns
     - 0.531-0.553 / 0.331-0.343 / 0.216-0.222 ns
     - 0.516-0.624 / 0.324-0.391 / 0.212-0.257 ns
   * - ``clk_ring`` mean insertion delay and skew at slow
     - 1.024, 0.066 ns
     - 1.257, 0.044 ns
     - 1.024, 0.066 ns
     - 1.257, 0.044 ns
   * - clock wire on ``clock_rule``, on the default rule
     - none, 235.8 mm
     - 161 nets and 46.3 mm, 188.7 mm
     -
     - as A
   * - reset tree wire on ``reset_rule``
     - none
     - 154 nets, 28.4 mm
     -
     - as A
   * - global-route edges over the adjusted capacity
     - 26, by 29 tracks
     - 29, by 32 tracks
     -
     -
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - worst transition on core nets
     - 0.954 ns
     - 1.014 ns
     - 0.664 ns
     - 0.715 ns
   * - hold cells, share of cell area
     - 761, 1.33%
     - 860, 1.39%
     - 875, 1.42%
     - 917, 1.46%
   * - standard-cell area
     - 883,446 um2
     - 885,366 um2
     - 884,814 um2
     - 886,427 um2
   * - power on the workload
     - 54.71 mW
     - 54.09 mW
     - 54.74 mW
     - 54.12 mW
   * - static IR drop
     - 0.059%
     - 0.054%
     - 0.059%
     - 0.054%
   * - core reset tree: buffers, depth
     - 376, 7
     - 574, 9
     - 376, 7
     - 574, 9
   * - core reset release spread at slow / fast
     - 0.593 / 0.245 ns
     - 0.408 / 0.174 ns
     - 0.592 / 0.245 ns
     - 0.408 / 0.174 ns
   * - core reset recovery at slow, removal at fast
     - +5.523, +0.584 ns
     - +5.610, +0.639 ns
     - +5.522, +0.564 ns
     - +5.612, +0.619 ns
   * - flagged clock or reset nets, worst share
     - 1, 0.62
     - 0
     - 1, 0.62
     - 0
   * - cells moved by the B ECO
     -
     -
     - 7 (0.015%)
     - 27 (0.058%)

The other reset trees, at slow (depth, spread, recovery) and fast
(removal), release 1.1 then 1.2 on A: the core handshake reset 4, 0.151 ns,
+4.605 ns, +0.613 ns, then 4, 0.094 ns, +4.924 ns, +0.583 ns; the ring
reset 4, 0.120 ns, +47.03 ns, +0.571 ns, then 5, 0.201 ns, +47.20 ns,
+0.508 ns; the ring handshake reset 4, 0.087 ns, +46.20 ns, +0.716 ns,
then 4, 0.096 ns, +46.56 ns, +0.720 ns. B's reset trees are A's, held
through its ECO, and its reset report has the same depth and buffers.

The worst setup path is still a bank's read data into its capture register
(bank 4 now, 0.07 ns less slack at slow). A's worst hold path at slow and
fast runs into the column enable bank's address pins, whose tap has the
least lead, and is met by 0.086 and 0.033 ns. The B stepping's ECO moved 27
cells where it moved 7, well within 3%, and resized no clock buffer.

Sign-off
--------

Each whole run judged every level, the kit's extra DRC rules included, and
wrote its figures to ``runs/signoff.csv``. A1 and B1 have A's and B's
figures to within a picosecond and 0.03 mW, and their frozen check found no
change to the base layers, ports, pins, pin order, outline, clock tree or
TopMetal1 and its vias.

A (route-9)::

    PASS  slack        39 of 39 items passed, 616 s
    PASS  drc          3 of 3 items passed, 2957 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS exseq_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

B (eco-b-4)::

    PASS  frozen       8 of 8 items passed, 363 s
    PASS  slack        39 of 39 items passed, 708 s
    PASS  drc          3 of 3 items passed, 3011 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS exseq_slice_b: 30 passed; not applicable: rebuilt, levels, faults, record

A1 (metal-a1-2)::

    PASS  frozen       8 of 8 items passed, 309 s
    PASS  slack        39 of 39 items passed, 435 s
    PASS  drc          3 of 3 items passed, 2811 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS exseq_slice_a1: 30 passed; not applicable: rebuilt, levels, faults, record

B1 (metal-b1-2)::

    PASS  frozen       8 of 8 items passed, 292 s
    PASS  slack        39 of 39 items passed, 479 s
    PASS  drc          3 of 3 items passed, 2781 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS exseq_slice_b1: 30 passed; not applicable: rebuilt, levels, faults, record

Times
-----

The flow from global placement to the final A layout took about two
minutes at eight threads, and the B and metal ECOs with their estimates
about a minute more. The four whole runs went side by side at three
threads each and took 54 to 58 minutes; DRC with the extra rules took
2,781 to 3,011 s of that.

Not checked
-----------

Density, the SRAMs' insides, the IR drop from the chip's feed points and a
timing analysis with crosstalk, as the integration notes list. Sign-off's
routing check holds the ruled nets to the LEF's spacing, not to their
rule's, as its own note says; the doubled spacing is the router's, which
ended with no violation, and the ruled-list check confirms only that each
net still carries its rule. The
estimate's threshold is the router's own and is not stated, so how far each
net stands below it is unknown.
