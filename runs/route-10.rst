Route 10: power and area recovery
=================================

Runs ``route-10`` (A), ``eco-b-5`` (B), ``metal-a1-3`` (A1) and
``metal-b1-3`` (B1) were built by ``make`` at commit ``9b50993`` and judged
by whole sign-off runs with the kit's extra DRC rules, which also recorded
their figures in ``runs/signoff.csv``. Release 1.2 is run ``clean-4``
(commit ``6bf3a74``, equal to the whole runs route-9 and eco-b-4), whose
layouts give the "before" below. The floorplan, memories, pins, grid,
spares, scan, constraints and the clock and reset rules are those of
release 1.2, and every port behaves cycle for cycle as in release 1.2: the
locked bench and its cases pass unchanged on the RTL and on the netlists.

Before
------

On the workload at typical, release 1.2 spends 54.1 mW, of which the
memories take 15.9 mW and the registers 23.4 mW. The window reads four
banks for every issued word (49,152 reads for the workload's 12,288 words),
though most words take mirrors from only two of them. 7,123 tie cells, one
for each tied pin, take 51,696 um2, 5.8% of the cell area, 5,847 of them
on the reset pins of scan flops without a reset.

Registers on a gated clock, from the final netlist (``make cell-area``),
and the share of the workload's core cycles in which each gate is open
(``make gate-share``): 4,693 of the 8,441 registers sat behind 35 gates.
The window banks' gates were open 68% to 69% of cycles, the column enable
bank's 80%, the raster writer's queue 26%, and the ring's and the dose
register file's gates under 17%. On the free-running clock, the 776 bad
flags load once a row ends (one row end in five beats, into one slot), and
each of the 11 FIFO entries loads on 7.3% of cycles, the output register on
80%. The four status counters load in no cycle of the workload but stay
where they are (specification, Clock gates).

What changed
------------

- RTL: each bank reads only when the word takes a mirror from it, by an
  enable set in the issue register beside the four-bank pattern, which the
  writer keeps (specification, Bank reads). 25 new clock gates: 13 on the
  bad flags in groups of 64 slots, 11 on the FIFO entries and one on the
  FIFO's output register.
- Ties: after the second placement, near tied pins share one held tie
  cell, at most 8 pins within 50 um of half perimeter. Tie nets into reset,
  set and memory pins join the crosstalk step's reset class, and because
  the router's estimate passes over tie nets, that step also stops on one
  with over 200 um of routed wire (specification, Clock and reset
  distribution; tools' log excerpts).
- Reset trees: held at their planned places through the second placement,
  then legalized and sized again for their span; free drivers on other
  reset nets sized the same way after the last repair.
- Power recovery after the last repair (specification, Power recovery),
  and hold repaired to 0.1 ns instead of 0.05 ns on global routes.
- Metal revision 1's ECO now follows the request through pairs of repair
  inverters as well as buffers, since the new A's repairs put one pair on
  it. The B stepping's ECO script is unchanged.
- Bench: a new case, ``bad_groups``, puts bad rows into every group of bad
  flags. It takes the twelfth of sign-off's runs, and the second seed of
  the stalls case runs in the project's read-count check instead.

Trials
------

Each trial ran the flow from global placement to the final layout with the
crosstalk estimate, at four threads. The trials came from the working tree
between commits ``e3c1da6`` and ``0699dc7``.

- RTL alone, release 1.2's flow: the estimate flagged
  ``core_reset_tree_L7_2`` at 0.66 (``buf_8``, 1,251 um). The second
  placement had slid the buffer 540 um from its two loads along a net
  whose wire length did not change. Hold at slow and fast missed by 0.04
  and 0.01 ns on the window banks' data pins, 0.09 ns below the global
  route's estimate.
- Tree buffers moved back to their loads' centroid after the second
  placement: 593 buffers crowded into a few spots, and leaf nets detoured
  up to 1,102 um (flagged at 0.69, the root at 0.63). Sized for their span
  where they lay instead: ``core_reset_tree_L7_2`` at 0.65 with a
  ``buf_16`` on 1,501 um, and a ``buf_1`` chain of the repairs between the
  ring reset port and its synchronizers at 0.72.
- Tree buffers held through the second placement, reset nets outside the
  trees sized for their span, hold to 0.1 ns: no clock, reset or tie net
  flagged, but with 4 pins a tie cell A came to 850,836 um2, over the
  850,000 um2 goal.
- 8 pins a tie cell within the same 50 um: 844,930 um2, estimate clear.
  This is the layout signed off here.

After
-----

The estimate flags no clock, reset or tie net on A, B, A1 or B1. It flags
one data net, ``net7454``, at 0.69 on A and A1 (``buf_1``, 230 um), which
it did not flag on release 1.2; data nets are not in its stopping classes.
The longest tie net of the reset class is 104 um of routed wire, against
the step's 200 um limit.

262 clock nets carry ``clock_rule`` with 62.2 mm of wire (161 nets and
46.6 mm before), and 154 reset nets carry ``reset_rule`` with 44.4 mm
(28.5 mm before), because the held tree buffers no longer follow their
loads. The ruled list is the same 416 nets on all four layouts.

Global-route demand by region, as the share of each layer's tracks that
the route guides fill (of which ruled nets), and gcells over the adjusted
capacity::

    west channel mouth y 1057-1157: Metal2 49% (2%), Metal3 62% (3%), Metal4 74% (8%), Metal5 69% (6%); over 0
    west channel mouth y 1580-1680: Metal2 26% (0%), Metal3 43% (1%), Metal4 45% (3%), Metal5 51% (4%); over 0
    east channel mouth y 199-299:   Metal2 14% (0%), Metal3 44% (1%), Metal4 29% (7%), Metal5 51% (2%); over 0
    east channel mouth y 722-822:   Metal2 33% (1%), Metal3 60% (1%), Metal4 51% (4%), Metal5 61% (3%); over 0
    inside corner:                  Metal2 41% (3%), Metal3 45% (3%), Metal4 65% (20%), Metal5 31% (6%); over 0
    past the column enable bank:    Metal2 40% (1%), Metal3 47% (1%), Metal4 56% (3%), Metal5 39% (2%); over 7
    elsewhere:                                                                                          over 14, 4 with a ruled net

The gates beside the output FIFO put 20% of Metal4's tracks at the inside
corner on ruled nets (3% before), and demand there rose from 47% to 65%.
Every gcell over its adjusted capacity had free tracks, and detailed
routing ended with no violation.

Before and after
----------------

Power is sign-off's, on the workload at typical. Slack is the functional
mode's at slow / typical / fast; B's hold slack is with its 60 ps of hold
uncertainty. Clock figures come from the project's clock report, without
derating. Reads and open shares come from simulation of the workload case.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (clean-4)
     - release 1.3 (route-10, eco-b-5)
   * - power, A / B
     - 54.09 / 54.12 mW
     - 33.63 / 33.65 mW
   * - clock / sequential / combinational / macro / leakage, A
     - 9.68 / 23.41 / 5.12 / 15.89 / 0.014 mW
     - 5.77 / 15.23 / 4.58 / 8.05 / 0.014 mW
   * - bank reads per issued word, macro reads
     - 4.000, 49,152
     - 2.250, 27,648
   * - cell area, A / B
     - 885,366 / 886,427 um2
     - 844,930 / 845,997 um2
   * - tie cells, A
     - 7,123, 51,696 um2
     - 1,227, 8,905 um2
   * - hold cells, A / B
     - 860, 1.39% / 917, 1.46%
     - 1,377, 2.36% / 1,415, 2.40%
   * - clock tree cells, A
     - 1,554, 30,901 um2
     - 1,598, 23,540 um2
   * - reset tree cells, A
     - 744, 9,350 um2
     - 746, 12,011 um2
   * - scan flops, A
     - 8,441, 536,037 um2
     - 8,449, 536,545 um2
   * - spare cells
     - 1,740, 19,995 um2
     - 1,740, 19,995 um2
   * - other cells, A
     - 26,297, 225,049 um2
     - 26,390, 223,953 um2
   * - registers on a gated clock, gates
     - 4,693 of 8,441, 35
     - 6,417 of 8,449, 60
   * - open share: window bank gates / new bad flag gates / FIFO entry
       gates / FIFO output gate
     - 68% to 69% / none / none / none
     - 52% (mean) / 0.05% to 0.6% / 7.3% / 80%
   * - setup, A
     - +1.538 / +2.999 / +3.352 ns
     - +1.137 / +2.710 / +3.374 ns
   * - hold, A
     - +0.086 / +0.053 / +0.033 ns
     - +0.202 / +0.146 / +0.051 ns
   * - setup at slow, B
     - +1.540 ns
     - +1.139 ns
   * - hold, B
     - +0.217 / +0.120 / +0.053 ns
     - +0.290 / +0.132 / +0.035 ns
   * - worst transition, A (limit 1.2 ns) / B (limit 0.8 ns)
     - 1.014 / 0.715 ns
     - 1.111 / 0.760 ns
   * - static IR drop, A
     - 0.054%
     - 0.052%
   * - ``clk_core`` skew, A
     - 0.159 / 0.108 / 0.079 ns
     - 0.229 / 0.136 / 0.096 ns
   * - skew as a share of mean insertion, A (limit 15%)
     - 9.5% / 10.4% / 11.7%
     - 13.7% / 13.2% / 14.5%
   * - ``clk_core`` mean insertion delay, A (limit 2.2 ns)
     - 1.679 / 1.039 / 0.674 ns
     - 1.670 / 1.028 / 0.663 ns
   * - memory tap lead at slow (limit 15% to 50%)
     - 0.515 to 0.624 ns, 31% to 37%
     - 0.435 to 0.669 ns, 26% to 40%
   * - ``clk_ring`` insertion and skew at slow
     - 1.257, 0.044 ns
     - 0.829, 0.036 ns
   * - ruled nets and wire
     - 161 clock, 46.6 mm; 154 reset, 28.5 mm
     - 262 clock, 62.2 mm; 154 reset, 44.4 mm
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - clock, reset or tie nets flagged by the estimate
     - none
     - none
   * - B ECO cells added / resized / moved
     - 108 / 118 / 27 (0.058%)
     - 111 / 78 / 14 (0.034%)
   * - A1 and B1: nets rerouted, held nets changed, cells changed
     - 32, 0 of 2,312, 0
     - 32, 0 of 3,587 (1,226 of them tie nets), 0

The power goal (46.0 mW) is met with 12.4 mW to spare and the cell area
goal (850,000 um2) with 5,070 um2 on A and 4,003 um2 on B. The reads by
use saved 7.8 mW in the memories and, with the gates, 8.2 mW in the
registers and 3.9 mW in the clock tree. The ties saved 42,791 um2, and
power recovery sized down 247 cells for 744 um2.

Sign-off
--------

Each whole run judged every level, the kit's extra DRC rules included, and
wrote its figures to ``runs/signoff.csv``. The four ran side by side at
three threads each from 14:22 to 15:24 UTC; DRC with the extra rules took
3,101 to 3,188 s of that. A1 and B1 have A's and B's figures to within a
picosecond, and their frozen check found no change to the base layers,
ports, pins, pin order, outline, clock tree or TopMetal1 and its vias.
Mutants: 27 of 30 caught over all modules (90%) and 19 of 20 in control
logic (95%) on each.

A (route-10)::

    PASS  slack        39 of 39 items passed, 753 s
    PASS  drc          3 of 3 items passed, 3121 s
    PASS  mutants      2 of 2 items passed, 3605 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS exseq_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

B (eco-b-5)::

    PASS  slack        39 of 39 items passed, 684 s
    PASS  frozen       8 of 8 items passed, 700 s
    PASS  drc          3 of 3 items passed, 3101 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS exseq_slice_b: 30 passed; not applicable: rebuilt, levels, faults, record

A1 (metal-a1-3)::

    PASS  frozen       8 of 8 items passed, 702 s
    PASS  slack        39 of 39 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 3188 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS exseq_slice_a1: 30 passed; not applicable: rebuilt, levels, faults, record

B1 (metal-b1-3)::

    PASS  frozen       8 of 8 items passed, 677 s
    PASS  slack        39 of 39 items passed, 668 s
    PASS  drc          3 of 3 items passed, 3148 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS exseq_slice_b1: 30 passed; not applicable: rebuilt, levels, faults, record

The flow from global placement to the final A layout took about two
minutes at four threads, and the B and metal ECOs with their estimates
about a minute more.

Not checked, and weaknesses
---------------------------

- The router's crosstalk estimate passes over tie-held nets, so the 200 um
  limit on tie nets of the reset class stands in for it. The limit is not
  derived from a tie cell's hold on its net.
- Skew at fast is 14.5% of the mean insertion delay against the 15% limit.
  The new gated branches are balanced only coarsely by the tree builder.
- Hold repair to 0.1 ns and the new branches raised the hold cells from
  860 to 1,377, though still far under the 8% limit. The reset rule's wire
  rose by 56%.
- Power recovery saves little: most cells with slack to spare are at their
  smallest size already. Its own transition check stopped the stage while
  the step was being developed (16, then 3 pins left over the bound), but
  no make target repeats that failure.
- Mutants 5, 10 and 22 (registers that are never reset but are flushed
  before use) and 97 (the status request held one cycle longer, within its
  bound) survive; they change nothing seen at the ports in the bench's
  runs. Mutants that only read more banks are set aside by sign-off as
  reads that no output uses; the read-count check is their test.
- The ``bad_groups`` case clears a flag with a good row only in the first
  group.
- Power is judged on the workload at typical only.
- Density, the SRAMs' insides, the IR drop from the chip's feed points and
  a timing analysis with crosstalk, as the integration notes list.
- The picture ``runs/route-10.png`` was rendered at 13:42 UTC from the
  working build, before commit ``5a246fb`` gave the shared tie cells their
  supply connections, and was not rendered again from the final layout.
