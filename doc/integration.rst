=======================================
rosewood-exseq slice: integration notes
=======================================

These notes are for the chip team that places four slices beside the DMD
formatter. The function and the ports are in the specification and the
interface specification.

Hand-off views
==============

Four configurations are handed over: the steppings A and B, and their
metal revision 1, A1 and B1, in which BLANKED_WORDS holds at 65,535
instead of wrapping (interface specification, register map). Each is
signed off in two speed grades on the same layout: 140 MHz (``clk_core`` at
7.143 ns at slow, mode ``func_140``) and 118 MHz (8.474 ns, mode ``func``).
A frame of 3,072 to 3,136 cycles takes 22.4 us at 140 MHz, a frame rate of
up to 44.6 kHz, and 26.6 us at 118 MHz. The port budgets are the same in
both grades, so the slower grade gives the chip no more time at the ports.

Release 1.5 adds derivative F, a separate part at 150 MHz with its own
layout, in the section Derivative F at the end of these notes. Nothing
below that section changes for A, B, A1 or B1.

.. list-table::
   :header-rows: 1

   * - configuration
     - command
     - folder
     - built from
   * - A
     - ``make views``
     - ``build/flow/handoff/``
     - the RTL
   * - B
     - ``make views-b``
     - ``build/eco_b/handoff/``
     - an ECO on the routed A database
   * - A1
     - ``make views-a1``
     - ``build/eco_a1/handoff/``
     - a metal-only ECO on the routed A database
   * - B1
     - ``make views-b1``
     - ``build/eco_b1/handoff/``
     - a metal-only ECO on the routed B database

The file names are the same in every folder. Nothing in them is committed,
because all rebuild from the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``exseq_slice.gds``
   * - abstract
     - ``exseq_slice.lef``, the L outline with the notch open
   * - timing
     - ``exseq_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``, each written in
       a session with only its own corner loaded, from constraints without
       the port drivers
   * - netlist
     - ``exseq_slice.v``, without fill cells
   * - parasitics
     - ``exseq_slice_slow.spef``, ``_typ.spef``, ``_fast.spef``
   * - constraints
     - ``exseq_slice_func_140.sdc`` (``clk_core`` at 7.143 ns),
       ``exseq_slice_func.sdc`` (8.474 ns) and ``exseq_slice_shift.sdc``,
       with the B stepping's 60 ps hold uncertainty and 0.8 ns transition
       limit in the B and B1 folders
   * - spare cells
     - ``exseq_slice_spares.csv``: group, instance, cell, place and
       orientation of every spare cell, so that a later metal change can be
       planned from the views alone

The B stepping keeps the A stepping's outline, pins, pin order, grid and
clock tree, so the pin order below serves both. Its timing views,
parasitics and the antenna figures of a few pins in its abstract differ by
the ECO's hold buffers and resized cells, so each stepping's own views must
be used.

A1 and B1 change nothing that the chip sees at the pins: the outline, pins,
pin order, grid, clock tree and every cell's place and size are those of A
and B, and only Metal1 to Metal5 wiring and vias differ. What changes for
the chip is the timing views and parasitics, which include the new logic,
and the spare cell list, in which 13 cells of two groups are no longer free.
The netlists differ by those connections.

Outline, supplies and layers
============================

The die is an L of 2,370 x 1,880 um with the northeast notch from x =
1,422 um and y = 1,034 um, where the formatter's serializer sits. The notch
holds no cells, wires or grid, and the top may route through it. The block
uses Metal1 to Metal5 for signals. Its supply pins VDD and VSS are the
TopMetal1 straps, and TopMetal2 is left to the chip. The block's own static
drop is measured with the straps fed over the TopMetal1 pins (run route-12:
0.127% at 40.1 mW, the 140 MHz grade), so the chip's share of the 3% limit is what remains above
the TopMetal1 pins.

Power
=====

Sign-off gives the block's power on the bench's workload case at the
typical corner (1.20 V, 25 C), with the final netlist and its extracted
parasitics, at the signed-off period of 7.143 ns. Only this figure is
signed off, because the block's sign-off runs the power step in
``func_140``. The 118 MHz figure is the project's own: sign-off's power
step on the same layout with the workload run at 8.474 ns (``make
power-118``). The workload streams full-rate rows
into the window while the formatter takes words every cycle, 12,288 words
in 15,416 core cycles, with the register ring running beside it.

.. list-table::
   :header-rows: 1

   * - part (run route-12, A)
     - mW at 140 MHz
     - mW at 118 MHz
   * - clock tree
     - 7.11
     - 6.03
   * - registers
     - 17.98
     - 15.23
   * - combinational logic
     - 5.44
     - 4.59
   * - memories
     - 9.53
     - 8.04
   * - leakage
     - 0.01
     - 0.01
   * - total
     - 40.06
     - 33.88

The workload's energy is 4.41 uJ at 140 MHz and 4.42 uJ at 118 MHz, so
power scales with the clock. B, A1 and B1 are within 0.04 mW of A at
140 MHz. The window reads a
bank only when the word takes a mirror from it, 2.25 reads an issued word
on the workload, so a pattern whose words take both rows and both words of
a row reads up to three banks a word and spends more in the memories. The
chip's figure must use its own workloads and corners; nothing here was
measured at slow or fast, or with the chip's activity.

Pin order on the formatter side
===============================

The formatter pins sit on the notch's two inner edges and start at the
inside corner (1,422, 1,034) um. The floorplan script places them and writes
their centres to ``build/flow/formatter_pins.txt``.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order from the corner
     - first pin centre
     - pitch
   * - notch west edge, going north
     - Metal3
     - ``fmt_data[0]`` to ``fmt_data[63]``
     - (1,421.64, 1,044.08) um
     - 2.52 um
   * - notch south edge, going east
     - Metal2
     - ``fmt_valid``, ``fmt_ready``, ``fmt_last``, ``fmt_row[0]`` to
       ``fmt_row[9]``, ``fmt_block[0]`` to ``fmt_block[3]``,
       ``fmt_req_valid``, ``fmt_req_ready``, ``fmt_req_block[0]`` to
       ``fmt_req_block[3]``
     - (1,431.84, 1,033.64) um
     - 2.4 um

The raster pins (``ras_valid``, ``ras_ready``, ``ras_last``,
``ras_data[0]`` to ``ras_data[63]``) run down the west edge from below the
west stack, at a pitch of 2.52 um on Metal3. Ring, clock, reset, scan and
``test_mode`` pins are on the south edge west of the east stack, on Metal2 at
4.8 um, in the order ``scan_in[0..8]``, ``scan_en``, ``test_mode``,
``rst_core_n``, ``clk_core``, ``rst_ring_n``, ``clk_ring``,
``ring_data_in``, ``ring_frame_in``, ``ring_data_out``, ``ring_frame_out``,
``scan_out[0..8]``.

Timing at the boundary
======================

The port budgets count from the mean clock arrival at the block's registers,
so the top's clocks must arrive with the block's insertion delay in view
(a mean of 1.62 ns for ``clk_core`` and 1.19 ns for ``clk_ring`` at slow in
run route-12, for both steppings and both metal revisions).
Raster ports have 4.2 ns outside, formatter ports 3.0 ns, ring
ports 22 ns and scan ports 10 ns in the shift mode. Both resets are
asynchronous inputs into synchronizers, bounded to 7 ns, and so are the
ring's handshake crossings. Timing views are per corner and serve both
grades; the grade is set by the constraints file the chip reads.

What the chip must check
========================

The block's sign-off leaves the following to the chip. Each item below was
not checked in the block, or rests on an assumption about the chip.

- Metal density. The block has no metal fill, and its sign-off did not run
  the kit's density rules. The chip fills the block's area with its own fill
  and checks density over the whole die.
- The SRAMs' insides. Both DRC and LVS take the nine SRAMs as black boxes
  drawn by the kit, so only their pins and the wiring to them were checked.
- The IR-drop feed. The block's static drop was analysed with every
  TopMetal1 strap taken as a source, because the chip's bumps and feed
  points were not known. The figure above is the block's share. The chip
  analyses the drop from its real feed points through to the block's straps
  and adds the two.
- Crosstalk. The block's clock trunks, the upper levels of its clock
  trees, the nets into its clock gates and SRAM clock pins, and the upper
  levels of its reset trees route at twice the minimum spacing (clock nets
  at twice the width on Metal4 and Metal5 as well). The router's own
  crosstalk estimate, which judges nets ahead of set and reset pins and
  into the SRAMs, flags none of the block's clock or reset nets on any of
  the four layouts. That estimate is not a timing analysis with crosstalk:
  the delay and glitches that switching neighbours add to data and clock
  paths were not analysed, so the chip's timing with crosstalk, if it runs
  one, must include the block's nets.

Clock and reset nets
====================

- ``clk_core`` enters through a trunk of three buffers that runs from the
  port up the middle of the way between the column enable bank and the east
  stack, and the tree branches 80 um above the bank. The chip sees one
  clock pin and one insertion delay a corner.
- 260 clock nets carry a routing rule named ``clock_rule`` (twice the
  minimum spacing on Metal2 to Metal5, twice the width on Metal4 and
  Metal5) and 300 reset tree nets one named ``reset_rule`` (twice the
  spacing). The rules are in the block's DEF, and a chip that reroutes the
  block's nets must keep them. The list of ruled nets is the same on A, B,
  A1 and B1, which the project's ruled-list check compares. The block's
  sign-off held these nets to the LEF's spacing, not to their rules'; the
  doubled spacing is the router's and was not checked apart from it.
- Metal revision 1 leaves every clock and reset net's wires and rule as they
  were on the stepping it starts from.

Using four slices
=================

- The ring is a daisy chain. After a ring reset each slice answers to
  number 0, so the host first sends an enumerate frame with data 0; each
  slice takes the number it sees and passes it on plus one.
- A configuration takes effect through a broadcast commit with a target
  frame. The target must be at least three frames after the FRAME_COUNT the
  host read, and the next commit waits until that frame has started. A late
  set is dropped in every slice and counted in LATE_COMMITS.
- Column enable words are written once the core's readies are up; a core
  reset drops one that waits.
- The formatter requests all 16 blocks of each frame, and may repeat a block
  or change the order only where no pass leaves a block's first row more
  than 726 rows ahead of the lowest. After a core reset of the slice it
  starts again with block 0.
- In the shift mode both clocks run at 40 ns with ``scan_en`` and
  ``test_mode`` high and both resets held inactive. Eight chains of about 980
  flops run on ``clk_core`` and one of about 610 on ``clk_ring``; the run
  records give the exact lengths.

Derivative F
============

F is the slice with each window bank on two 256x64 macros, signed off in
one grade, ``clk_core`` at 6.667 ns at slow (mode ``func_150``), with the
shift mode beside it. Its function, ports and registers are those of A1,
cycle for cycle, so BLANKED_WORDS holds at 65,535. It is built from the
RTL with the B stepping's extended-temperature targets and has no ECO
step and no metal revision. A frame of 3,072 to 3,136 cycles takes 20.5 to
20.9 us, a frame rate of up to 47.8 kHz.

Hand-off views
--------------

``make views-f`` writes F's views into ``build/f/handoff/``, with the
file names of A's folder:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``exseq_slice.gds``
   * - abstract
     - ``exseq_slice.lef``, F's L with the notch open
   * - timing
     - ``exseq_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``, one corner a
       session, from constraints without the port drivers
   * - netlist
     - ``exseq_slice.v``, without fill cells
   * - parasitics
     - ``exseq_slice_slow.spef``, ``_typ.spef``, ``_fast.spef``
   * - constraints
     - ``exseq_slice_func_150.sdc`` and ``exseq_slice_shift.sdc``, with
       60 ps hold uncertainty and a 0.8 ns transition limit
   * - spare cells
     - ``exseq_slice_spares.csv``, 142 groups

The module and the timing libraries keep A's name, ``exseq_slice``, so F's
views must not go into one library with those of A, B, A1 or B1.

Outline and supplies
--------------------

F's die is an L of 2,000 x 2,580 um with the northeast notch from x =
1,200 um and y = 1,419 um, larger than A's. The notch holds no cells,
wires or grid, the signal layers are Metal1 to Metal5, and the supply pins
are the TopMetal1 straps, as on A. The block's own static drop is 0.225%
in run f-5.

Formatter-side pins
-------------------

The pin order and layers are A's, measured from F's inside corner
(1,200, 1,419) um. The floorplan writes the centres to
``build/f/formatter_pins.txt``.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order from the corner
     - first pin centre
     - pitch
   * - notch west edge, going north
     - Metal3
     - ``fmt_data[0]`` to ``fmt_data[63]``
     - (1,199.64, 1,429.08) um
     - 2.52 um
   * - notch south edge, going east
     - Metal2
     - ``fmt_valid`` to ``fmt_req_block[3]``, in A's order
     - (1,209.84, 1,418.64) um
     - 2.4 um

The raster pins run down the west edge from (0.36, 1,140.16) um at
2.52 um on Metal3, and the south edge pins run east from x = 833.12 um at
4.8 um on Metal2, in A's order.

Power and timing
----------------

Sign-off gives 44.70 mW on the workload at typical at 6.667 ns (run f-5),
against the goal of 46.0 mW: 19.09 mW in registers, 9.56 mW in the
memories, 9.00 mW in the clock tree and 7.06 mW in logic. No figure at slow
or fast was run. The port budgets are A's, and both resets and the ring's
handshake crossings are bounded to 6.5 ns. The mean ``clk_core`` insertion
delay is 1.676 ns at slow in run f-5. The items of What the chip must
check apply to F as well. On F the crosstalk step flags no clock, reset or
tie net, and one data net at 0.68 of the supply (run record f-5). F is not
signed off: its cell area, 894,990 um2, is over the goal of
880,000 um2 and stands in the pending list.
