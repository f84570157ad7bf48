=====================================
rosewood-exseq slice: specification
=====================================

The exposure sequencer slice turns pattern rows from the rasterizer into
mirror words for one quarter (256 columns) of a 1024x768 DMD. It keeps a
window of substrate rows in eight SRAM banks and walks the array one
64-mirror word per cycle. Each word is read from the substrate rows and
columns that the tilted array sees, merged per mirror, masked by the column
enables and the dose state, and handed to the DMD formatter with its row and
block tags. The array is loaded in 16 reset blocks of 48 rows, and four
identical slices share the work.

Ports, registers and every rule that is seen at the ports are in the
interface specification (*rosewood-exseq slice: interface*). This document
gives the function, the microarchitecture, the floorplan and the clocking,
derives the main sizes and margins, and states how the block is verified
and signed off.

Function
========

Terms
-----

- A *substrate row* is one pattern row from the rasterizer: 288 pixels,
  sent as five 64-bit beats. Pixel ``p`` is bit ``p mod 64`` of beat
  ``p / 64``. The fifth beat carries pixels 256 to 287 in bits 0 to 31.
  Pixels 288 to 319 do not exist and read as 0.
- Substrate rows are numbered in arrival order from 0 after a core reset.
- A *block pass* is the issue of the 192 mirror words (48 rows of four
  words) of one reset block, in row order and word order, in answer to one
  accepted block request.
- A *frame* starts at the edge that accepts a request for block 0, even if
  that pass then waits for its rows. The frame number counts these edges
  from the core reset (16 bits, wrapping), so the first pass of block 0 is
  frame 1. The count and the decision on a pending set (see Configuration)
  are taken at that edge.

Mirror words
------------

Each block ``b`` has a first substrate row ``R[b]``. After a core reset
``R[b] = 48 b``. When a pass of block ``b`` ends, ``R[b]`` grows by the
SCROLL value of the configuration that the pass used.

Within a pass of block ``b``, mirror row ``r`` (0 to 47) has the global
mirror row ``i = 48 b + r``, and word ``k`` (0 to 3) holds the mirrors of
slice columns ``c = 64 k + m``, with ``m`` from 0 to 63. All arithmetic
below is on unsigned integers, with the register fields of the interface
specification:

- column accumulator ``G = (COLUMN_ORIGIN + i * COLUMN_TILT) mod 2^22``, in
  units of 2^-16 pixel
- column offset ``g = G >> 16`` (0 to 63), and phase
  ``p = ((G mod 2^16) * PHASES) >> 16`` (0 to PHASES - 1)
- row offset of column ``c``: ``d(c) = (ROW_ORIGIN + c * ROW_TILT) >> 20``,
  which is 0 or 1 because ROW_ORIGIN < 2^20 and ``255 * 4095 < 2^20``
- mirror ``(r, c)`` shows pixel ``c + g`` of substrate row
  ``R[b] + r + d(c)``

Each word reads two substrate rows, ``A = R[b] + r + d(64 k)`` and
``A + 1``. Mirror ``m`` takes row ``A + 1`` when ``d(64 k + m) > d(64 k)``.
Because the tilt per word is below a quarter row, a word never needs a
third row. Row ``A + 1`` is *used* by the word when at least one of its
mirrors takes it.

The raw word is then masked in this order:

1. Bad rows. If row ``A`` is bad, or row ``A + 1`` is bad and used, the
   whole word is 0 and BLANKED_WORDS counts it.
2. Dose. Before the first word of mirror row ``r``, the counter
   ``dose[b][p]`` is compared with EXPOSURE_COUNT. If it has reached it, all
   four words of the row are 0. Otherwise the counter counts up by one when
   the row's last word is issued. A row whose counter has reached the count
   does not count.
3. Column enables. Bit ``m`` of the word is ANDed with bit ``m`` of column
   enable word ``4 b + k``.

The output word carries ``fmt_row = i``, ``fmt_block = b`` and
``fmt_last`` on word 3 of row 47.

The dose counters are 12 bits, cleared by a core reset and whenever a
configuration with CONTROL.DOSE_CLEAR set is applied. A counter *has reached*
the count when it is equal to or above EXPOSURE_COUNT, so a count lowered
without DOSE_CLEAR blanks at once and the counter stays where it is. A pass
of the block that was just active continues from the counts that the
previous pass left, including its last row. When a clear applies at the
start of a frame, it also clears the counts of the pass that ended in the
same cycle.


Window
------

Substrate row ``R`` is held in slot ``s = R mod 776``, as words ``w = 0``
to ``4`` (the five beats). Word ``(s, w)`` lies in bank ``(w + 3 s) mod 8``
at address ``5 (s >> 3) + w``; the highest address is 484. A mirror word
reads ``(s, k)``, ``(s, k+1)``, ``(s+1, k)`` and ``(s+1, k+1)``, which lie in
banks ``b0``, ``b0 + 1``, ``b0 + 3`` and ``b0 + 4`` (mod 8) for
``b0 = (k + 3 s) mod 8``. These are four different banks, so the four words
of one mirror word are read in one cycle. Because 776 is a multiple of 8,
slot 0 follows slot 775 with the same bank pattern.

Slot accounting:

- A pass of block ``b`` reads rows ``R[b]`` to ``R[b] + 49`` (48 rows, the
  successor row ``A + 1`` and a row offset of up to 1), which is 50 slots.
  A frame in block order reads ``R[0]`` to ``R[15] + 49 = R[0] + 769``, which
  is 770 slots, and six slots are free when it starts.
- The writer may write row ``X`` only when ``X <= min_b R[b] + 775``. A slot
  is therefore released when the last block that reads its row has moved on.
  With blocks in order, block 0 releases SCROLL rows at the end of each of
  its passes, and block 15 of the next frame still finds its 50 rows inside
  the window, for any SCROLL.
- The generator holds a pass of block ``b`` before its first word until
  every row up to ``R[b] + 49`` is written. It never reads a row that has
  not arrived, after a raster stall or a core reset alike.
- A pass of block ``b`` can only complete while
  ``R[b] + 49 <= min R + 775``, that is, while ``R[b]`` is at most 726 rows
  ahead of the lowest. The formatter requests every block in each frame,
  and may repeat a block or change the order only where no pass leaves a
  block's first row more than 726 rows ahead of the lowest, so block 15
  takes an extra pass only at a SCROLL of 6 or less. After a core reset
  ``R[b]`` is ``48 b`` again and the same rule applies, so the formatter
  starts again with block 0. A block that is never requested keeps
  ``min R`` low, the window fills, and a pass that needs rows beyond it
  waits for good.
- Row numbers are kept modulo 4096 in the hardware, with the slots counted
  apart, and every compare is a modular difference. The bound above keeps
  every live row within 2,048 of every other, so this equals the unbounded
  arithmetic of this section for any length of run.

Rows and beats
--------------

A row is the beats up to and including the one with ``ras_last``. Beats 0
to 4 of a row are written into its slot, and any later beat is dropped. A row
with other than five beats is *bad*: its slot is still used and the next row
takes the next slot, the bad flag of the slot is set, DROPPED_ROWS counts
it, and every mirror word that reads it is blanked. A good row clears the
flag of its slot. The upper 32 bits of beat 4 are written as 0.

Writes and reads share the banks. Each issued mirror word claims its four
banks for one cycle, and a write goes into a cycle in which its bank is not
claimed. A word claims all four banks even when it reads fewer of them (see
Bank reads), so the write slots do not depend on the row offsets. A write
that has waited eight cycles takes a *write slot*: the generator issues no
word in the next cycle, so every bank is free. SCROLL is at most 8, so with
at most eight new rows of five beats a frame, a frame takes at most 3,072 + 40 cycles, inside the
3,136 that the array's 32.5 kHz frame rate allows at 118 MHz (one frame
every 3,630 cycles, with the 37 kHz of 3,136 cycles kept as margin). At
140 MHz the same 3,136 cycles take 22.4 us, a frame rate of 44.6 kHz.

Column enables
--------------

The column enable bank holds 64 words of 64 bits, word ``4 b + k`` for word
``k`` of block ``b``. A core reset sets every word to all ones, in the 64
cycles after the reset ends, before any ready rises. A word written over the
register ring (ENABLE_ADDRESS, ENABLE_LOW, ENABLE_HIGH) crosses into the core
as one transfer and is written into the bank in one write slot of the
generator, so it costs one cycle of issue, counted with the raster write
slots. Words issued after that cycle use the new enables.

Configuration
-------------

The ring registers hold a *staged* configuration, which ring writes change.
A commit frame copies the staged set into the ring's *committed* set with a
target frame number, and sends it to the core as one transfer. The core
holds it as *pending* and computes its row offset mask. Every slice on the ring
sees the same broadcast commit and counts the same frames, so the four
slices switch in the same frame. A set that is complete when frame ``N``
starts applies if ``N`` equals its target and waits while the target lies
ahead (``(target - N) mod 2^16 < 2^15``). A set whose target has already
passed is *late*: it is dropped, LATE_COMMITS counts it, and the active set
stays. A late set never applies in some slices and not in others at
different frames, so the slices stay in step, and the host sees the count and
commits again.

The commit must reach every slice, and its set be complete, before the
target frame starts. A commit frame passes the four slices in 10 us, the
transfer takes 0.6 us and the mask 2.2 us, and FRAME_COUNT as read over the
ring can be 11 us old, against a frame of at least 26 us. The host therefore
sets the target at least three frames after the FRAME_COUNT it read, and
sends the next commit only once the previous target frame has started (a
later set replaces a pending one).

While the core has no configuration (after a core reset), every set that
arrives replaces the one waiting, fresh or commit alike, and applies as soon
as its mask is complete. No frame can start before that, so a target would
never be reached.

After a core reset the core has no configuration. The ring side of the
transfer sends the committed set as a *fresh* transfer whenever its own
handshake leaves reset, which either reset causes. The core applies a fresh
transfer (once its row offset mask is complete) if it has no
configuration, and ignores it otherwise. A
ring reset alone therefore leaves the core running on the configuration it
holds, and a core reset alone brings back the last committed set.

Status
------

FRAME_COUNT, DROPPED_ROWS, BLANKED_WORDS and LATE_COMMITS are 16-bit
counters in the core, cleared by a core reset. They wrap, except
BLANKED_WORDS from metal revision 1 on, which holds at 65,535 (see
Revisions). The core sends them to the ring as
repeated transfers, and ring reads return the last copy that arrived, which
is at most 20 ``clk_ring`` cycles old while both domains run. A ring reset
clears the copies until the next transfer.

Microarchitecture
=================

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - raster writer
     - ``exseq_raster_writer``
     - input register at the west edge, eight-beat write queue, row beat
       counter, row and slot pointers, written-up-to pointer, bad flags of
       the 776 slots in 13 gated groups, release check against ``min R[b]``
   * - window buffer
     - ``exseq_window``, ``exseq_window_bank`` x8
     - eight 512x64 banks, each with its own address, write data and read
       capture registers behind one clock gate
   * - row address generator
     - ``exseq_row_generator``
     - request register, 16 block contexts, row position and column
       accumulators, dose working set and register file, issue control and
       output credits
   * - aligner
     - ``exseq_aligner``
     - bank select, two 128-to-64 funnel shifts, per-mirror row merge,
       blanking
   * - column enables
     - ``exseq_column_enables``
     - 64x64 bank addressed by ``4 b + k``, read beside the window, reset
       fill and ring writes
   * - output FIFO
     - ``exseq_output_fifo``
     - 12 entries of data, row, block and last (11 stored, each behind its
       own gate, and the gated output register at the notch corner)
   * - register ring
     - ``exseq_ring``, ``exseq_config_sync``
     - ring segment and registers on ``clk_ring``, configuration and status
       transfers, core-side configuration
   * - wrappers
     - ``exseq_sram_512x64``, ``exseq_sram_64x64``, ``exseq_clock_gate``,
       ``exseq_sync``, ``exseq_reset_sync``
     - kit macro and cell instances, nothing else

Read pipeline
-------------

A request accepted at edge 0 gives its first word at the port after edge 8.
One cycle of the 9-cycle budget is spare.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - request register
   * - 1
     - block context loaded; first word's slots, words, offset, mask and
       phase
   * - 2
     - bank address registers beside each macro, column enable address
   * - 3
     - SRAM clock edge, read starts
   * - 4
     - read capture registers beside each macro
   * - 5
     - transport to the inside corner and bank select
   * - 6
     - funnel shifts
   * - 7
     - row merge, column enables, dose and bad-row blanking, FIFO write
   * - 8
     - FIFO output register drives ``fmt_valid``

``fmt_req_ready`` is high only while the generator is idle or issues the
active block's last word, so a request is never parked behind a streaming
block. A formatter that holds its next request valid has it accepted on the
last word, and the next block's first word issues in the following cycle, so
the 16 blocks of a frame run back to back. ``fmt_req_ready`` is a register
output, so the generator decides one cycle ahead whether the next cycle
issues.

The generator issues a word only while the free FIFO entries minus the words
in flight are above zero. Eight words can be in flight (edges 1 to 7), two
more cover the registered ``fmt_ready`` copy and the credit return, and two
keep the stream going through a single-cycle stall, so the FIFO has 12
entries. The FIFO pops and its output register loads on the live
``fmt_valid`` and ``fmt_ready`` of the same cycle. The registered copy of
``fmt_ready`` feeds only the credit count.

Bank reads
----------

A bank is read only when the output word takes a mirror from it. The issue
register sets ``read_enables`` beside ``read_banks``, from the same first
bank, column offset and merge start, and the window's banks take their
reads from ``read_enables``. The enables are only a sink of the issue values, so the
one-cycle loop is no longer than before. The writer still arbitrates on
``read_banks``, the four-bank pattern, so the write conflicts, the write
slots, ``ras_ready`` and the frame timing are those of a window that reads
all four banks.

The rule follows from the aligner. With column offset ``o`` (0 to 63) and
merge start ``m`` (the first mirror that takes row ``A + 1``, 64 for none),
the aligner forms ``span_a`` from banks ``b0`` (bits 0 to 63) and
``b0 + 1`` (bits 64 to 126), and ``span_b`` from ``b0 + 3`` and ``b0 + 4``
in the same way. Output bit ``i`` takes ``span_a[o + i]`` for ``i < m`` and
``span_b[o + i]`` for ``i >= m``. Mirror ``i`` therefore takes a second word
when ``o + i >= 64``:

- The mirrors below ``m`` reach ``b0 + 1`` when the last of them,
  ``m - 1``, does, that is when ``o + m > 64``.
- Mirrors from ``m`` exist only for ``m < 64``. The first of them stays in
  ``b0 + 3`` when ``o + m < 64``, and the last, 63, reaches ``b0 + 4`` when
  ``o`` is not 0.
- ``m`` is never 0, because a word whose first mirror already takes the
  later row is read from that row as row ``A`` with ``m = 64``. Mirror 0
  then always takes ``b0``.

.. list-table::
   :header-rows: 1

   * - bank
     - holds
     - read when
   * - ``b0``
     - row ``A``, word ``k``
     - always
   * - ``b0 + 1``
     - row ``A``, word ``k + 1``
     - ``o + m > 64``
   * - ``b0 + 3``
     - row ``A + 1``, word ``k``
     - ``m < 64`` and ``o + m < 64``
   * - ``b0 + 4``
     - row ``A + 1``, word ``k + 1``
     - ``m < 64`` and ``o`` not 0

The hardware compares ``m`` with ``64 - o`` rather than adding the two,
because ``m`` settles late in the issue cycle.

A bank that is claimed but not read sees neither a read nor a write in that
cycle, so its gate stays shut and its capture registers keep their last
value, which after reset is unknown. The funnel shift and the merge mask
select none of those bits, and in the RTL the unknown bits are ANDed with 0.
The first words after a reset pass the bench with unknown bits in the
shifted data and none at the output, on the RTL and on the synthesized
netlist.

.. list-table::
   :header-rows: 1

   * - workload case, in simulation
     - four-bank reads
     - reads by use
   * - bank reads per issued word
     - 4.00
     - 2.25
   * - macro reads (12,288 words)
     - 49,152
     - 27,648
   * - open edges of the eight bank gates (15,396 cycles)
     - 84,761
     - 64,372

The figures were measured in simulation of the workload case, the
four-bank reads on the RTL before the change and the reads by use on the
RTL of this revision.

The one-cycle loop
------------------

The generator steps one word per cycle. The row offset ``d(c)`` depends on
the column alone, not on the mirror row, so the plan's row position
accumulator (word step on words 0 to 2, row step on word 3) would repeat the
same four fractions in every row. We therefore compute ``d(c)`` for the 256
columns once for each configuration: when a set arrives in the core, a
21-bit accumulator steps ROW_TILT from ROW_ORIGIN over the 256 columns in 256
cycles, and the result is held as a 256-bit row offset mask beside the set.
A pending set applies only once its mask is complete, which takes about
2.2 us, far less than the frame that a commit is sent ahead of. For word
``k`` the loop then needs only ``d(64 k)`` (bit ``64 k`` of the mask) and the
64 mask bits of the word, and the slot of row ``A`` is the running slot of
``R[b] + r`` plus ``d(64 k)``, modulo 776.

The column accumulator steps ``COLUMN_TILT`` once per mirror row. The phase
``((G mod 2^16) * PHASES) >> 16`` is formed one row ahead from the next
value of ``G``, outside the loop, so any PHASES from 4 to 12 costs no
multiplier in the loop. The next block is known only one cycle ahead, so the
start value of ``G`` for each of the 16 blocks (``COLUMN_ORIGIN +
48 b COLUMN_TILT``) and its row-0 phase are held in a small table, filled in
16 cycles after each configuration applies. Block 0's entry is needed first
and is formed directly from COLUMN_ORIGIN.

The phase selects one of the active block's PHASES counters. The compare
with EXPOSURE_COUNT and the increment on the row's last word close in one
cycle, so the loop reads and writes only a working set of PHASES counters,
which is loaded when a pass starts and written back, as its next-state
value, when it ends. When the next pass is of the same block, the working set
carries over instead of being reloaded. The other 15 blocks' counters sit in
a plain register file behind a clock gate, outside the loop.

PHASES
------

PHASES is the sizing parameter (4 to 12, planned 8) of the top and the
generator. One phase costs about 470 cells (16 counters of 12 bits with
their load and write-back multiplexers). It does not change throughput. The
first synthesis gave 30,055 cells at PHASES = 8, within 0.2% of the
30,000-cell estimate, so PHASES is 8 (run synth-1 in the run records).

Clocks, resets, scan and clock gates
====================================

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - runs
   * - ``clk_core``, mode ``func_140``
     - 7.143 ns (140 MHz at slow, 1.08 V, 125 C)
     - every unit but the ring segment, the nine SRAM clock pins
   * - ``clk_core``, mode ``func``
     - 8.474 ns (118 MHz at slow, 1.08 V, 125 C)
     - the same, on the same layout
   * - ``clk_ring``
     - 50 ns (20 MHz), asynchronous to ``clk_core``
     - ring segment, ring registers, ring side of the transfers
   * - shift
     - 40 ns on both clock ports
     - scan shift

The block has two speed grades on one layout. Both functional modes read
the same constraints, with the ``clk_core`` period as a variable, and the
flow closes to the faster one. A frame of 3,072 to 3,136 cycles takes
22.4 us at 140 MHz (44.6 kHz) and 26.6 us at 118 MHz. The port budgets keep
their nanoseconds in both grades, because the channel to the rasterizer and
the formatter's abutment do not get faster.

The SRAM read path (clock to DOUT 6.42 to 6.73 ns at slow, by clock slew and
load) leaves, at 7.143 ns with the capture register's setup, 0.25 ns
uncertainty and 5% derate on both clock branches, nothing for wire and skew
unless the memory is clocked ahead of its registers. Every DOUT bit
therefore goes straight into its capture register with no logic, and these
registers sit along the macro's pin edge. The column enable bank (5.15 to
5.30 ns) is treated the same way. Each window bank's SRAM clock pin is
tapped about 0.5 to 0.7 ns ahead of its bank registers, which leaves the
read 0.2 to 0.4 ns of slack (+0.218 ns at least in run route-12, bank 6
with the smallest lead), and the column enable bank's about 0.55 ns.
The lead also keeps the SRAMs' input hold (0.7 to 1.05 ns at slow against a
flop's 0.3 to 0.45 ns clock to output) within a few delay cells, and their
address and data setup is negative (-0.2 to -1.27 ns), while A_MEN and
A_WEN need +0.31 to +0.97 ns, which the lead leaves about 4.5 ns to spare.
The delay cells that remain count against the 8% hold-buffer limit.

Resets
------

Both resets are active low, asserted asynchronously and released through an
``exseq_reset_sync`` in their own domain. The core reset also has one in the
ring domain, which catches a pulse of any length and stays asserted for at
least one ``clk_ring`` cycle. It clears nothing itself and only holds the
ring side of the transfers (see Transfers):

.. list-table::
   :header-rows: 1

   * - source
     - synchronizer clock
     - resets
   * - ``rst_core_n``
     - ``clk_core``
     - all core state, the core side of both transfers among it
   * - ``rst_ring_n``
     - ``clk_ring``
     - ring segment, ring registers and the ring side of both transfers
   * - ``rst_core_n``
     - ``clk_ring``
     - nothing; holds the ring side of both transfers

A reset of one domain alone clears that domain's state and holds its ports
not ready: ``ras_ready``, ``fmt_req_ready`` and ``fmt_valid`` low for the
core, and a ring segment that passes nothing for the ring. After the core
reset ends, the core fills the column enable bank and waits for a fresh
configuration before it raises any ready.

Transfers
---------

Both transfers use a four-phase request and acknowledge handshake through
``exseq_sync``, with the data held stable in a register of the sending side
from before the request rises until the acknowledge returns. The receiving
side captures the data into a staging register when it sees the request,
and copies it on four of its own cycles after the capture.

Each side of the handshakes is reset asynchronously by its own domain's
reset alone. A reset of the other domain *holds* it instead: the side is
cleared at its own clock edges, and kept clear, while a synchronized flag
shows the other domain in reset. The ring side runs while
``u_core_reset_seen_sync`` (two flops on ``clk_ring`` behind the ring's
synchronizer of the core reset) is high. This flag is also the ring side's
run flag, which a ring reset clears at once, and the core side runs only
while its own synchronized copy (``u_ring_held_sync``) shows it high. So no
register that a copy, a copy's clock gate or the TRANSFER reply reads
changes between two edges of the receiving clock, and the registers that
keep running through the other domain's reset (the pending set, the column
enable write, the status copies and the ring segment) load either the old
value or the new one, whole.

A reset of the sending side at or before a capture edge reaches the
receiving side's hold by the third edge after the capture, one edge before
the copy, so that capture is discarded. A reset after the capture edge
lets the copy go ahead whole or discards it, depending on the phase. The
ring side starts with a fresh configuration transfer whenever its hold
ends.

After its own reset the core side stays clear until it has seen the ring
side held and then running again, so it never takes a transfer that the
ring side launched before the core reset. A short core reset (a 10 ns
pulse) therefore cannot deadlock the handshake or leave a stale request,
since the ring's synchronizer holds the ring side for at least one
``clk_ring`` cycle, which the core side sees. After a ring reset the ring
side runs again four ``clk_ring`` edges after ``rst_ring_n`` rises, and the
core side is held within four ``clk_core`` edges after it falls, so the core
side is clear before the ring side launches again (``clk_ring`` is the
slower clock in every mode).

Scan
----

In the shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at
40 ns, and the reset synchronizers are bypassed to the reset ports, which
the tester holds inactive. Eight chains of equal length run on ``clk_core``
(``scan_in[7:0]`` to ``scan_out[7:0]``) and one on ``clk_ring`` (bit 8). No
chain mixes clocks, and no chain ends on a synchronizer's first stage. The
RTL ties ``scan_out`` low, and the flow replaces every flop by its scan
equivalent and stitches the chains by location after the first global
placement.

Clock gates
-----------

Each clock gate is an ``exseq_clock_gate`` around the kit's
``sg13g2_slgcp_1``, with its test enable on ``scan_en``. The table gives
every gate, with the registers that each one clocks in the synthesized
netlist of this revision.

.. list-table::
   :header-rows: 1

   * - instance
     - clock
     - enable
     - registers
     - gates x registers
   * - ``u_window.gen_bank[n].u_bank.u_clock_gate``
     - core
     - a read or write of the bank, and the edge after (two after a read)
     - access and capture registers of a bank
     - 8 x 141
   * - ``u_column_enables.u_clock_gate``
     - core
     - a read or write, and the edge after (two after a read)
     - access and capture registers of the column enable bank
     - 1 x 138
   * - ``u_raster_writer.u_queue_gate``
     - core
     - a push into the write queue
     - write queue
     - 1 x 520
   * - ``u_raster_writer.gen_bad_flag_gate[g].u_bad_flag_gate``
     - core
     - the row end that writes a slot from ``64 g`` to ``64 g + 63``
     - bad flags of that group, the last group holding slots 768 to 775
     - 12 x 64, 1 x 8
   * - ``u_row_generator.u_table_gate``
     - core
     - the 15 cycles of a column origin table refill
     - column origin table
     - 1 x 330
   * - ``u_row_generator.gen_context[b].u_dose_gate``
     - core
     - the write-back of block ``b``
     - dose register file of the block
     - 16 x 96
   * - ``u_output_fifo.gen_entry_gate[e].u_entry_gate``
     - core
     - a write into entry ``e``
     - one stored FIFO entry
     - 11 x 79
   * - ``u_output_fifo.u_output_gate``
     - core
     - a load of the output register
     - ``fmt_data``, ``fmt_row``, ``fmt_block`` and ``fmt_last``
     - 1 x 79
   * - ``u_ring.u_config_sync.u_hold_gate``
     - ring
     - launch of a transfer
     - held payload
     - 1 x 101
   * - ``u_ring.u_config_sync.u_staging_gate``
     - core
     - capture of a transfer
     - staging payload
     - 1 x 101
   * - ``u_ring.u_config_sync.u_pending_gate``
     - core
     - load of a pending set
     - pending set
     - 1 x 79
   * - ``u_ring.u_config_sync.u_mask_gate``
     - core
     - the 256 steps of the row offset mask
     - pending row offset mask
     - 1 x 256
   * - ``u_ring.u_config_sync.u_active_gate``
     - core
     - an apply
     - active configuration and row offset mask
     - 1 x 306
   * - ``u_ring.u_config_sync.u_enable_word_gate``
     - core
     - load of a column enable word
     - column enable address and word
     - 1 x 70
   * - ``u_ring.u_config_sync.u_status_hold_gate``
     - core
     - launch of a status transfer
     - held status
     - 1 x 64
   * - ``u_ring.u_config_sync.u_status_staging_gate``
     - ring
     - capture of a status transfer
     - staged status
     - 1 x 64

The pending set holds 99 bits, of which synthesis keeps the 79 that are
read. Of 8,454 registers, 6,417 are on a gated clock, 1,589 on the
free-running ``clk_core`` and 448 on ``clk_ring``.

The four status counters (FRAME_COUNT, BLANKED_WORDS, DROPPED_ROWS and
LATE_COMMITS) stay on the free-running clock although they seldom count.
Metal revision 1 finds the BLANKED_WORDS increment by the fan-in of the
counter's registers, and its patch must apply to their lines unchanged.

Every gate's clock input is a net of the gate level of the clock rule (see
Clock and reset distribution). The bad flags are gated in groups of 64
slots rather than smaller ones to keep the number of new ruled nets near
the raster writer and the inside corner small.

Clock and reset distribution
----------------------------

The ``clk_core`` trunk is three ``sg13g2_buf_16`` placed and held before
the tree is built: one at the port, one halfway up to the column enable
bank and one 80 um above the bank, all on the middle line of the way
between that bank and the east stack. The trunk keeps the tree's first
branch point out of the bank's east end, where the traffic to the east
stack is densest. The tree is built below the trunk to a skew of 0.08 ns
on wire estimates from the kit's extraction rules. ``clk_ring`` has its own
tree from its port.

Clock nets of the named levels route on a non-default rule of twice the
minimum spacing on Metal2 to Metal5, and twice the minimum width as well
on Metal4 and Metal5:

.. list-table::
   :header-rows: 1

   * - level
     - nets
   * - root
     - the port net and the net after the first buffer; the rest of the
       ``clk_core`` trunk counts as upper
   * - gate
     - a net into a clock gate's clock pin
   * - upper
     - a net that drives a buffer which itself drives buffers, a gate or a
       memory tap
   * - tap
     - the net from each of the nine tap buffers to its SRAM's clock pin

Nets that drive only leaf buffers, and the leaf nets, stay on the default
rule unless the crosstalk estimate flags them. The rule is assigned by name
after the last repair that sizes or buffers the tree, since repairs on
ruled clock nets have stopped the router. The B stepping's ECO takes it
off only around its own repairs and puts it back before it routes.

A double-spaced net keeps the track on each side free, so a bundle of n
ruled nets takes 2n + 1 tracks where the default rule takes n, and double
width takes about one track more a net. The clock gates of the bad flags
and the output FIFO add 25 gate inputs and the upper nets above them, and
the memory taps' nets now run from the upper tree to the memories, so the
clock rule covers 260 nets and about 64 mm of wire in release 1.4 (262 nets
and 61 mm in release 1.3, 161 nets and 46 mm in release 1.2). The reset
rule covers 300 nets and about 41 mm, where release 1.3 had 154 nets and
43 mm: the reset trees are planned anew from each placement, and this one
gave the core reset 10 levels and 768 buffers, mostly ``buf_2``, instead of
9 levels and 576. The clock rule thus takes about 200 mm of track instead
of 64, and the reset rule about 83 mm instead of 41. That is under 1% of
the tracks of Metal2 to Metal5 over the core (about 32,000 mm), but the
ruled nets gather where the trees cross the bank channels, at the inside
corner beside the output FIFO and past the column enable bank. There they
take up to 7% of a layer's tracks, and the global route's demand stays
under 85% of the tracks of every layer at each channel mouth, at the
inside corner and past the column enable bank (83% of Metal4 at the west
mouth at y 1,057 to 1,157 um in run route-11, 74% in release 1.3).

The reset trees are planned from the first placement as a tree of
``sg13g2_buf_*`` per synchronized reset. A cluster with loads straight
above and below a memory is cut across that memory, since no vertical
layer crosses one and its net would run round the memory's end. Leaves
are filled to 6 of the 8 loads they can take, which leaves the cuts room,
and clusters wider
than 1,000 um of half perimeter are halved. Each buffer is sized for the
slowest edge at its loads and at least for its net's length, taken as the
sum of the distances to its loads (``buf_4`` beyond 150 um, ``buf_8``
beyond 300 um, ``buf_16`` beyond 600 um). The buffers are held where the
plan put them through the second placement, which otherwise slides a buffer
along its nets wherever the wire length stays the same (a level-7 buffer
once slid 540 um, onto a net routed to 1,251 um that the crosstalk
estimate flagged). Detailed placement then legalizes them, and each is
sized again for its net's length once its loads have moved. The gates
that drive the distribution nets (the reset bypass muxes and the ands of
the handshake resets) are held beside their roots as well: left free at
7.143 ns, the core reset's bypass mux slid 290 um from its root, and that
``mux2_2`` net was flagged at 0.66 of the supply (run route-11, trial 3). A free buffer
or inverter on any other reset net, such as the repairs' buffers between a
reset port and its synchronizers, is sized by the same lengths after the
last repair. The nets above the leaf nets, the root's included, route at
twice the minimum spacing.

Registers without a reset take their reset pin from a tie cell, since the
kit has no scan flop without one, and the memories' bit mask, delay and
BIST pins are tied as well. Synthesis gives one tie cell for each constant.
Through the placements every tied pin keeps a tie cell of its own, because
a timing-driven placement buffers a large constant net into a tree of weak
cells. After the second placement, pins that lie close together share one
tie cell:

- at most 8 pins a tie cell, whose bounding box has a half perimeter of at
  most 50 um
- the tie cell is placed at the pins' centre, and detailed placement
  legalizes it
- the tie cells and their nets are held from then on, so no repair, clock
  tree step, routing repair or ECO buffers, sizes or merges them
- the spare groups keep their own tie cells

Tie nets into a register's reset or set pin or into a memory belong to the
reset class. The kit's tie cells have no timing arc, so the router's timer
gives a tie net no transition and the crosstalk estimate passes over it. We
saw this on copies of the final A layout. A tie cell driving six reset pins
over 993 um of routed wire was not flagged, and three reset tree nets that
the estimate flagged at 0.78 to 0.80 with ``buf_1`` drivers were no longer
flagged once the tree's root buffer took its input from a tie cell. A tie
net of the reset class must therefore also stay within 200 um of routed
wire, which the crosstalk step measures. That is under 0.4 of the shortest
reset net that the estimate has flagged (534 um, driven by ``buf_2``). How
a tie cell's hold on its net compares with a ``buf_2`` is not known, so the
limit stands in for the estimate and gives no measured margin.

The fanout and reach were chosen on trial builds of A and of a B built from
it, with the tie nets in the reset class. The first two trials shared the
ties before the second placement, on the RTL of release 1.2. The last is
the flow as it stands, on this revision's RTL.

.. list-table::
   :header-rows: 1

   * - pins a tie cell, reach
     - tie cells on A and B
     - cell area of A
     - longest tie net, A and B
     - nets flagged, A and B
   * - 1 (release 1.2)
     - 7,123
     - 885,366 um2
     - one pin a net
     - none
   * - 4, 50 um
     - 1,846
     - 837,875 um2
     - 113 um
     - none
   * - 8, 100 um
     - 917
     - 830,743 um2
     - 185 um
     - none
   * - 8, 50 um
     - 1,227
     - 844,930 um2
     - 104 um
     - none

The reach sets the length of a tie net, and so its exposure to coupling,
while the fanout sets how many registers one disturbed net can clear. A
reach of 100 um brought the longest tie net within 8% of the limit, so the
reach stays at 50 um. On this revision's RTL, 4 pins a tie cell left A at
850,836 um2, over the 850,000 um2 goal, so the flow takes 8 pins, the most
that a reset tree buffer drives. The 7,123 tied pins then take
1,227 tie cells of 8,905 um2, 1.05% of the cell area, against 51,696 um2
before, and the longest tie net is 104 um of routed wire, 52% of the limit.

The router's crosstalk estimate judges the nets ahead of set and reset
pins and the nets into the SRAMs, with their drivers, wires and
neighbours. It must flag no clock or reset net on any final layout, and
the flow stops on one after the base flow, after the B stepping's ECO and
after each metal ECO. The same step stops on a tie net of the reset class
over its length limit, and a metal ECO must leave the tie nets' wires as
they are, like those of the clock and reset nets. The estimate is no timing analysis with crosstalk:
it does not judge the clock pins of registers, data nets or the delay that
switching neighbours add.

.. list-table::
   :header-rows: 1

   * - figure, ``clk_core``
     - limit at every corner
   * - skew, the spread of the registers' clock arrival
     - 15% of the mean insertion delay
   * - mean insertion delay
     - 1.79 ns at slow, a quarter of the faster period
   * - each memory tap's lead over the mean arrival at the registers that
       drive its inputs
     - 15% to 50% of the mean insertion delay

The skew limit is about 0.24 ns at slow, under 4% of the faster period.
The tree is built to 0.08 ns, but the builder balances gated branches only
coarsely, and hold repair within the 8% budget covers the rest. The
insertion delay is a quarter of the faster period at most, so that the chip
can balance its clock to the block's without a tree of its own in front.
The lead keeps the SRAM input hold (up to 0.85 ns at slow, against 0.3 ns
of a flop's clock to output) within about one delay cell an input at the
low end. At the high end the tap would come from the tree's first level,
while the read path's hold at fast (2.35 ns from clock to ``DOUT``) would
still be met.

The tree builder is given buffers and inverters to choose from. Left to
choose at 7.143 ns it kept to buffers, whose levels below the clock gates
are slower than inverter pairs, and the mean insertion delay at slow rose
to 1.87 ns (run route-11, trial 1). Each memory's clock pin leaves the net while the tree is built
and is then tapped from a tree net of the clock's polarity:

- the tap is a ``buf_8`` or ``buf_16`` beside the driver of the net it
  taps, and drives the long wire to its memory itself
- the window banks aim at 0.62 ns of lead and the column enable bank at
  0.55 ns, on placement estimates; the best three nets by arrival and
  distance are tried with each size, and the nearest to the aim is kept
- a derivative can give a tap that reaches farther than a set length a
  ``buf_8`` repeater beside its memory (F sets 500 um, see Derivative F)
- a tree net takes at most three taps, and the trunk's nets and the taps'
  own nets are never tapped

Taps placed at their memories on the tree's upper nets loaded those nets
with the long wires, and after routing half the registers arrived 0.1 ns
late (skew at fast 17% of the insertion delay, run route-11, trial 6).
Taps on the trunk's last net slowed every register by 0.12 ns (trial 4).
The upper tree levels are inverters, so the earliest nets of the clock's
polarity lead the registers by about 0.6 ns once routed, where the first,
inverting level led by 0.88 ns and more (run route-11, trial 7). Routed
leads come out 0.1 ns below to 0.13 ns above the placement estimate: with
an aim of 0.7 ns they were 0.555 to 0.657 ns in run route-11 but reached
0.821 ns, 50% of the insertion delay, on the first layout of release 1.6.
At 0.62 ns they are 0.519 to 0.702 ns at slow (32% to 43%, run route-12).

Floorplan
=========

The outline is an L. With the die's bounding box W x H, the notch removes
``x`` from 0.6 W to W and ``y`` from 0.55 H to H, so the core is 0.82 WH.
The formatter's serializer sits in the notch. The notch holds no rows,
cells, wires or grid, and the hand-off LEF shows the L.

- Four window banks stack against the west edge of the upper leg and four
  against the east edge of the lower leg. Each pair faces its pins into a
  shared channel that opens toward the inside corner. The kit's macro has
  every signal pin on its bottom edge in orientation N, so the bank above a
  channel is N and the bank below it is MX.
- The capture and bank registers of each bank sit in its channel. The
  aligner, the generator's loop and the output FIFO sit near the inside
  corner. The column enable bank lies in the lower leg a channel below the
  west stack, pins facing up toward the merge stage. It leaves 330 to 380 um
  between its east edge and the east stack, because the east stack's wires to
  the corner pass there on Metal4.
- No signal wire runs in the strips between the die edge and either stack.
- Raster pins are on the west edge below the west stack. Formatter pins are
  on the notch's two inner edges, starting at the corner. Ring, clock, reset,
  scan and ``test_mode`` pins are on the south edge west of the east stack.
- Signals route on Metal1 to Metal5. The grid has Metal1 followpins, Metal5
  horizontal straps (which also cross the SRAMs' Metal4 supply pins) and
  TopMetal1 vertical straps, which are the block's supply pins. TopMetal2 is
  left to the chip.

The outline follows from the first synthesis (run records place-1 and
route-2). The east stack of four banks with its channel and halos is about
1,005 um tall and must fit the lower leg, which sets H, and W then gives 52%
utilization of the L's core. The floorplan check measures it as the
synthesized cells and the memories over the L's core: 52.0% on the first
synthesis (run place-1) and 51.9% on release 1.4's netlist (run record
route-11).

The RTL was frozen at commit ``775435c``, with this outline:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die bounding box W x H
     - 2,370 x 1,880 um
   * - notch (northeast)
     - x from 1,422 to 2,370 um, y from 1,034 to 1,880 um (948 x 846 um)
   * - die area of the L
     - 3,653,592 um2
   * - starting utilization of the L's core
     - 52%

Later RTL changes need a reason from a report, a review or a failing test.

One change followed the freeze, for finding F2 of the design review. The raster
writer's bad-flag lookup and the output FIFO's read index are held inside
their arrays, so that no state reads past an array's end. The change adds no
storage and leaves the function at the ports and the outline as they were.

Spare cells
-----------

A late change must be possible in metal alone, so the base layout of both
steppings carries groups of spare cells. Each group holds:

.. list-table::
   :header-rows: 1

   * - cells
     - instances
   * - ``sg13g2_inv_1``, ``sg13g2_inv_2``
     - ``inv_0``, ``inv_1``
   * - ``sg13g2_buf_1``, ``sg13g2_buf_2``
     - ``buf_0``, ``buf_1``
   * - 2 x ``sg13g2_nand2_1``, 2 x ``sg13g2_nor2_1``
     - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
   * - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
     - ``nand4``, ``nor4``
   * - ``sg13g2_a22oi_1``, ``sg13g2_mux2_1``
     - ``aoi22``, ``mux``
   * - ``sg13g2_dfrbpq_1`` (a register with reset, not a scan flop)
     - ``reg``
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - ``tielo``, ``tiehi``

Instances are named ``spare_gNNN_`` and the role. Every input sits on the
group's own ``tielo``, except the register's reset, which sits on its
``tiehi``, so the register is held with its clock low and its reset
released. Outputs are left open. A group is one row 45.6 um long and takes
172 um2. The cells are inserted after the scan swap and before global
placement, fixed and marked do-not-touch, so no spare is on a scan chain,
the clock tree or any repair.

Groups stand on a staggered lattice of 195 x 150 um over the standard-cell
rows, with a second lattice point in each cell within 300 um of the inside
corner, where the aligner, the generator's loop and the output FIFO sit.
Each point takes the nearest free place within 25 um, on rows left free once
the bank registers are placed. Row samples that the lattice leaves more than
93 um from a group, beside the memories and in their channels, are then
covered greedily. With samples 10 um apart on every second row, every place
a register can take is within 100 um of a group, which the floorplan check
measures on each final layout.

On the release 1.1 base this gives 116 groups, 1,740 cells and 19,995 um2,
about 2.3% of the standard-cell area. The starting utilization of 52% is
still measured from the synthesized netlist at the floorplan; spares, like
tie cells, scan and the clock tree, come after it, and the outline is
unchanged.

Revisions
=========

.. list-table::
   :header-rows: 1

   * - revision
     - from
     - BLANKED_WORDS
   * - A
     - the RTL freeze
     - wraps from 65,535 to 0
   * - B
     - A, by an ECO for extended temperature
     - wraps from 65,535 to 0
   * - A1
     - A, metal revision 1
     - holds at 65,535
   * - B1
     - B, metal revision 1
     - holds at 65,535
   * - F
     - A1's RTL with each window bank on two 256x64 macros, a layout of
       its own
     - holds at 65,535

Release 1.5 adds derivative F, a separate part at 150 MHz, and leaves A,
B, A1 and B1 as built (see Derivative F).

Release 1.4 adds the 140 MHz grade on a new base layout of both
steppings, with the same RTL, outline, memories, pins, grid, spares and
scan, and with the memory taps, clock cells and reset holds of the section
Clock and reset distribution. The 118 MHz grade stays signed off on the
same layouts, and metal revision 1 is built again on them. Its ECO keeps
the wires of nets that only gain a spare's input, because routed anew a
counter bit's net moved a via of a held clock net.

Release 1.2 is a new base layout of both steppings, with the clock and
reset distribution of the section Clock and reset distribution. The RTL,
constraints, floorplan, memories, pins, grid, spares and scan stay as in
release 1.1, and A, B, A1 and B1 keep their names and function.

Metal revision 1 changes BLANKED_WORDS alone: it stops at 65,535 until a
core reset clears it, and its ring copy follows as before. The frozen RTL
stays as it is. The change to the RTL, the model and the bench is a patch,
which the build applies to a copy (``eco/revision1.patch``). The layout
change is one ECO script that runs on the routed database of A or B. It
finds the counter's registers and its increment request by query and builds
the saturation from two spare groups next to the counter: two NAND4 and two
NAND2-NAND2-NOR2 quarters with inverters detect 65,535, a NOR4 joins them,
and a NOR2 with the inverted request gates the increment. The ECO adds,
removes, moves and resizes no cell, fill and tie cells included, and changes
only Metal1 to Metal5 and their vias.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - raster inputs and ``ras_ready``
     - 4.2 ns outside, into or out of a register at the west edge
   * - formatter ports, in and out
     - 3.0 ns outside, registers at the notch corner
   * - ring ports
     - 22 ns outside on the 50 ns ring clock
   * - scan ports in shift
     - 10 ns outside on the 40 ns shift clock
   * - other ports, any mode
     - 2.0 ns outside
   * - crossings and asynchronous inputs
     - ``set_max_delay`` of at most 7.0 ns, under the faster core period
   * - maximum transition
     - 1.2 ns (B stepping 0.8 ns)
   * - uncertainty
     - setup 0.25 ns core and shift, 1.0 ns ring; hold 0.04 ns (B stepping
       0.06 ns)
   * - port drivers and loads
     - ``sg13g2_buf_4``; 10 fF on formatter and other outputs, 20 fF on
       raster and ring outputs

At 7.143 ns the inside of the block gets what the outside leaves:

.. list-table::
   :header-rows: 1

   * - path at 7.143 ns, slow
     - inside the block
   * - raster pins to and from their registers at the west edge
     - 7.143 - 4.2 - 0.25 = 2.69 ns
   * - formatter inputs, ``fmt_ready`` through the FIFO output register's
       clock gate included
     - 7.143 - 3.0 - 0.25 = 3.89 ns
   * - the one-cycle loop, the four aligner stages
     - 6.9 ns less on-chip variation and clock skew
   * - power recovery, kept at every resized cell
     - 0.36 ns of setup slack (5% of the period)

The design is flat, so timing across a hierarchy of hardened blocks does not
apply. The static IR drop limit of 3% per rail is the whole budget of this
level; the chip's share above the TopMetal1 supply pins is the top's.

Power recovery
--------------

After the last repair on global routes, we size down combinational cells
that have slack to spare, one step at a time (buffers and inverters from 16
down to 1, other gates from 2 to 1). Registers keep their size, so that the
clock pins' load on the tree stays as built. Clock tree cells, clock gates,
delay cells, tie and spare cells, the reset trees and every cell on a held
or ruled net are left alone. A smaller cell fits the site of the larger
one, so nothing moves.

The router's own power recovery is not used. It took transitions up to
1.8 ns, past even the A stepping's limit, and in most runs it took its
sizing back whole.

Recovery times the design on placement estimates in the faster grade.
The global-route estimates of that session gave some long nets half their
extracted capacitance, while the placement estimates read transitions
0.03 ns below extraction at the median and 0.12 ns below at the 90th
percentile, and slack lower than extraction on the worst core paths. Each
pass steps down the cells above a slack threshold (3.0, 2.0, 1.5, 1.0 and
0.6 ns), and a cell that then breaks a bound goes back to its first size
for good.

.. list-table::
   :header-rows: 1

   * - bound, on placement estimates
     - value
   * - setup slack at slow at every changed cell's output
     - 0.36 ns (5% of 7.143 ns)
   * - transition at any pin
     - 0.52 ns, or no worse than before for a pin already above it
   * - transition bound derived from
     - the B stepping's 0.8 ns, less its ECO's 20% margin, less 0.12 ns
       for the estimates

The slack that counts is the final layout's on extracted parasitics. A
step of the final stage times every resized cell there, at slow in the
faster grade, and stops the flow if one keeps less than 0.36 ns. The
transition bound is tighter than the B stepping's ECO target, so that the
ECO does not size the cells back. Hold is not bounded apart, because a
smaller combinational cell only slows its paths, but it is read at every
corner on the final layout.

Release 1.3's recovery sized down 247 cells for about 744 um2 at a bound
of 1.0 ns on 8.474 ns. At 7.143 ns the repairs size the paths for the
faster period first, and on run route-11's A layout recovery then sizes
down 380 cells for 1,158 um2, the worst of which keeps +0.640 ns on
extraction (362 to 949 cells in that run's trials, by placement). Most of
the others are at their smallest size already or drive nets that the
transition bound holds.

Size
====

The estimate is about 30,000 cells, of which about 6,000 are scan flops:
the dose counters (16 x PHASES x 12 bits), the window's bank and capture
registers (8 x 140), the FIFO (12 x 79), the write queue (8 x 66), the 776
bad flags, the block contexts with their column start table, the pending and
active row offset masks (2 x 256) and the ring's registers.

Verification and sign-off
=========================

Coverage and mutants
--------------------

Sign-off runs twelve runs of the locked testbench: workload, latency,
rows, wrap, stalls, dose, tilt, contexts, core_reset, ring_reset, ring and
bad_groups. It takes twelve at most, so the stalls case's second seed runs
in the read-count check instead, on the RTL and in CI.

On the frozen RTL and on metal revision 1's copy the runs cover every line
(800) and 356 of 363 branches (run record route-12). No run reaches the
seven others:

.. list-table::
   :header-rows: 1

   * - uncovered branch
     - why no run reaches it
   * - out-of-range arms of the index guards, one in the output FIFO and
       two in the raster writer
     - the guards of finding F2; no legal input takes an index past its
       array
   * - the reset synchronizers' test-mode bypass
     - the bench runs in the functional modes only
   * - the false arm of the load condition inside the FIFO entries, the
       FIFO output register and the bad flag groups
     - each of these registers sits behind a clock gate that opens only
       when its load condition holds

The bench catches 27 of 30 mutants, and 4 more were proved equivalent. Of
20 mutants in control logic it catches 19. The four survivors change
nothing that the bench sees at the ports (A's numbers; F's are 7, 13, 23
and 104):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why it survives
   * - 6, 22
     - ``u_aligner.select_valid`` and ``u_row_generator.row`` lose their
       reset
     - each register is loaded before it is first used
   * - 12
     - the ring's synchronizer of the core reset takes 0 instead of
       ``rst_core_n`` in the test mode
     - the bench runs in the functional modes only
   * - 104
     - the status request is held one cycle longer
     - the request is still answered within its bound

Sign-off sets aside mutants that only add bank reads, as reads that no
output uses. The read-count check is their test: a monitor bound into
the testbench holds every issued word's bank reads to the enable rule
(section Bank reads).

Sign-off configurations
-----------------------

Each configuration has its own sign-off configuration, which includes the
locked limits. A, B, A1 and B1 are judged in ``func_140`` first, then in
``func`` and ``shift``, and F in ``func_150`` first, then in ``shift``.

- The B stepping's 60 ps hold uncertainty is set in its limits file. Its
  0.8 ns transition limit is set in its constraints, which sign-off's
  electrical check reads, because the locked limits file sets the
  transition key already and a file that includes it cannot set it again.
- Sign-off's power step runs the workload in one mode, by default the
  first. In the configurations of A, B, A1 and B1 that is ``func_140``, so
  only the 140 MHz grade's power is signed off. The 118 MHz figure comes
  from a configuration of its own that sets the power mode to ``func`` and
  runs the power step alone (integration notes, Power).
- Sign-off's utilization figure is taken over the core's bounding
  rectangle, the notch included, and over the final cells. The L's
  starting utilization is the floorplan check's (section Floorplan).
- The release bars forbid rows in the pending list. ``make release``
  therefore judges F without them while its cell area stands there, and
  F's verdict is SIGNOFF OPEN.

Build targets
-------------

A stage runs again only when the content of its inputs changes, and
``build/`` may be a link to a cache folder. ``make checks-selftest`` shows
each of the own checks on the final layout failing on its bad input.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``ci``
     - the test command, in 18 steps: sign-off's front end (lock, design,
       bench, coverage, mutants); the flow through global placement with
       its checks and the placed netlist's equivalence proof; X after
       reset; the scan flush; the spare skips failing on a renamed
       register; the reset-domain check and the reset-edge bench, each with
       its bad copy; the read-count check with the second stalls seed and its
       two bad copies; the saturation case on both RTL copies; the A layout
       to its final stage with the crosstalk step, and the recovery check
       failing when asked to keep 100 ns; the ruled list and its bad copy;
       the crosstalk step's bad cases; F's front end, flow, floorplan check
       with its bad floorplans, half-select check with its two bad cases,
       and equivalence proof; and the early sign-off on the placed layout
   * - ``synth``, ``floorplan``, ``place``, ``route``, ``final``
     - A's flow up to that stage
   * - ``views``, ``views-b``, ``views-a1``, ``views-b1``, ``views-f``
     - hand-off views (integration notes, Hand-off views)
   * - ``eco-b``, ``revision1``, ``eco-a1``, ``eco-b1``
     - the B stepping's ECO, the patched copy of metal revision 1, and the
       metal-only ECO on A and B
   * - ``checks``, ``checks-selftest``
     - the own checks on the final layout (X after reset, scan flush, hold
       share, clock report, spare reach, reset report, read count, reset
       domains, reset edge), and each of them failing on its bad input
   * - ``reset-domains``, ``reset-edge``
     - no register loads, in its own clock domain, from a register that a
       reset it does not share clears asynchronously (on the synthesized
       netlist); the other domain's reset swept across each transfer's
       capture and copy edges, every outcome old or new and whole
   * - ``ruled-list``, ``congestion``, ``crosstalk-bad``
     - the ruled nets compared across the four layouts, global-route
       demand by region, and the crosstalk step stopping each flow on a
       weakened reset tree and on a long tie net
   * - ``read-count``, ``gate-share``, ``cell-area``, ``timing-by-kind``
     - bank reads per word, clock gate open shares, cell area by class,
       and endpoints grouped by kind with each kind's worst path in parts
   * - ``power-118``
     - the 118 MHz power figure
   * - ``xprop-rev1``, ``equiv-a1-bad``
     - X after reset on the patched copy, and A1's equivalence job
       refuting a bad netlist
   * - ``design-f``, ``synth-f``, ``place-f``, ``flow-f``, ``gds-f``,
       ``equiv-f``, ``signoff-f``
     - derivative F's build and sign-off; a trial build takes its own
       ``F_BUILD`` and ``F_TRIAL_SETTINGS``
   * - ``check-floorplan-f``, ``half-select``, ``checks-f``
     - F's floorplan, half-select and own checks, with
       ``check-floorplan-f-bad``, ``half-select-bad``,
       ``half-select-gap-bad`` and ``checks-f-selftest``
   * - ``signoff``
     - rebuilds what changed in A, B, A1, B1 and F, runs sign-off on each,
       then the project's checks
   * - ``release``
     - ``signoff`` under the release bars, F without them

Derivative F
============

Release 1.5 adds derivative F (sign-off level ``exseq_slice_f``), a part of
its own beside A, B, A1 and B1, which stay as built. F runs ``clk_core`` at
6.667 ns (150 MHz at slow). The worst path of release 1.4 is the window
read of bank 7, on which the 512x64 macro's clock to DOUT is 6.42 to
6.56 ns at slow. F builds each window bank from two 256x64 macros, whose
clock to DOUT is 5.15 to 5.29 ns, and so gains 1.27 ns on that read, less
the delay of the read select.

F's RTL is metal revision 1's with one file changed, the window bank's
memory wrapper. BLANKED_WORDS therefore holds at 65,535 as on A1, and the
ports, registers, the read pipeline and its 8-edge request latency are
those of A1, cycle for cycle. The figures of this section come from run
f-1, F's first layout, unless another run or a commit is named.

Bank memory
-----------

The wrapper ``exseq_sram_512x64`` keeps its 512x64 ports, so the bank's
access and capture registers, its clock gate and the window around it are
unchanged. Inside, the macro ``u_lower`` holds addresses 0 to 255 and
``u_upper`` holds 256 to 511, both ``RM_IHPSG13_1P_256x64_c2_bm_bist``.

.. list-table::
   :header-rows: 1

   * - macro pin
     - ``u_lower``
     - ``u_upper``
   * - ``A_MEN``
     - ``enable`` and not ``address[8]``
     - ``enable`` and ``address[8]``
   * - ``A_REN``, ``A_WEN``, ``A_DIN``
     - ``read``, ``write``, ``write_data``
     - the same nets
   * - ``A_ADDR``
     - ``address[7:0]``
     - ``address[7:0]``
   * - ``A_DOUT``
     - read data while ``upper_q`` is 0
     - read data while ``upper_q`` is 1

Only the half that is addressed is enabled, so a read or a write touches
one macro. Each macro has a clock tap of its own (see Clock below).

The read data passes a two-input select on the half-select register
``upper_q``. The register loads ``address[8]`` at an edge where the
wrapper's ``read`` (the bank's ``read_q``) is high, which is the edge at
which the macros sample the read (edge 3 of the read pipeline). The
capture registers take the selected data at edge 4, from the half that was
read. Between reads the register holds its value and each macro holds its
last read data, so a capture at any later open edge of the bank's gate
still takes the last read's half, as with the single macro. The select adds
no pipeline stage.

The register must not load one edge early. Loaded at edge 2 from the
bank's incoming read and address, beside the bank's address registers, it
would turn to the next read's half while the previous read is still to be
captured. Two reads of one bank in consecutive cycles that go to different
halves would then capture the first read from the other half, whose output
is stale. Reads of one half, and reads with a free cycle between them, give
the right data either way, so only the alternating back-to-back case shows
the fault.

Half-select check
-----------------

``make half-select`` runs all 12 runs of F's bench at 6.667 ns with a
monitor bound into the testbench. The monitor counts the back-to-back
reads of each bank and those that alternate halves, and checks every
capture against the data of the half that was read. The check fails if a
run fails, if a capture takes other data, or if no run reads a bank
back-to-back across its halves. At commit b152a56 every run passed:

.. list-table::
   :header-rows: 1

   * - bench run
     - back-to-back reads that alternate halves
   * - workload (27,648 reads, 12,287 back-to-back)
     - 32
   * - rows
     - 264
   * - wrap
     - 4,108
   * - stalls
     - 14
   * - dose
     - 23
   * - tilt
     - 33
   * - contexts
     - 25
   * - core_reset
     - 15
   * - ring_reset
     - 8
   * - ring
     - 45
   * - bad_groups
     - 30
   * - latency
     - 0

The latency run never reads a bank back-to-back across its halves, so it
does not exercise the select on its own. ``make half-select-gap-bad`` runs
the check on the latency run alone and sees it fail for that reason.
``make half-select-bad`` builds a wrapper whose select loads one edge early.
The locked testbench fails it in 11 of the 12 runs, and the monitor fails
it as well.

Sign-off's coverage of F's RTL (run so_f_function at commit a7fe7fa) is
100% of lines (779 of 779) and 98.04% of branches (351 of 358), with
nothing uncovered in the wrapper. Line and branch coverage cannot show
whether reads alternated, which is why the monitor counts them. Of 30
mutants, 27 were caught and 2 proved equivalent, and 19 of 20 control
mutants were caught. Both mutants in the wrapper were caught (by the dose
run). The survivors, 6, 11, 23 and 97, lie outside the wrapper and are of
the same kinds as those that survive on A.

Modes and targets
-----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``clk_ring``
   * - ``func_150``, judged first
     - 6.667 ns
     - 50 ns
   * - ``shift``
     - 40 ns
     - 40 ns

F has one layout and no ECO step, because its constraints already carry
the B stepping's extended-temperature targets:

.. list-table::
   :header-rows: 1

   * - target
     - F
   * - hold uncertainty
     - 0.06 ns on both clocks, in both modes
   * - setup uncertainty
     - 0.25 ns core and shift, 1.0 ns ring
   * - maximum transition
     - 0.8 ns
   * - crossings and asynchronous inputs
     - ``set_max_delay`` of 6.5 ns
   * - port budgets, drivers and loads
     - those of the section Budgets
   * - setup slack kept by power recovery
     - 0.33 ns (5% of 6.667 ns)

A frame of 3,072 to 3,136 cycles takes 20.5 to 20.9 us at 150 MHz, a frame
rate of 47.8 kHz at 3,136 cycles.

Outline
-------

F keeps A's L, with the notch from 0.6 W and 0.55 H, and A's rule for the
outline: the east stack with its halos must fit the lower leg, which sets
H, and W gives 52% starting utilization of the L's core. Each stack holds
four banks, and each bank is a facing pair of 256x64 macros (784.48 x
118.78 um) around its own channel. Two halos of 20 um lie at each of the
three joints where pairs meet back to back. With macro height ``h`` and
channel width ``c``:

- ``stack = 8 h + 4 c + 6 x 20 um``
- ``H = ceil((stack + 7.56 + 20) / 0.55 / 10) x 10 um``, with the 7.56 um
  die margin and one halo
- ``W`` from 52% starting utilization of the L's core, but at least
  ``2 x 7.56 + 784.48 + way + 784.48 um``, the column enable bank, the way
  past it and the east stack across the lower leg
- ``way = 550 x 0.48 / 0.85 + 2 x 20 = 350.6 um``, for 550 nets on Metal4
  at the router's adjusted capacity, which puts the floor at 1,934.7 um

The channel holds one bank's registers and read select, so its width
follows from one bank's cells. A bank has 142 registers (64 write data,
9 address, 4 control and enable, 64 capture and the half select). As
``sg13g2_sdfrbpq_1`` scan flops, 16.8 um wide, they take 2,386 um of row,
and the 64 two-cell read selects about 370 um more, about 2,760 um in all.
A's 100 um channel holds two banks' 4,771 um of registers in 15 rows of
784 um (11,760 um), 41% filled. At that fill one bank needs about 6,730 um,
8.6 rows of 784 um, so the channel takes 9 to 10 whole rows between its two
halos: 40 + 10 x 3.78 = 77.8 um, rounded to 80 um. At 80 um the channel also
has room for the bank's ~140 bus nets along it, with about 95 Metal3 tracks
at the router's 0.5 adjustment and 162 Metal5 tracks at 0.15. Both halves
face their pins into the channel, as A's facing pairs do.

.. list-table::
   :header-rows: 1

   * - figure, 80 um channels
     - value
   * - stack
     - 1,390.2 um
   * - die bounding box W x H
     - 2,000 x 2,580 um (the floor of 1,934.7 um does not bind)
   * - die bounding box area
     - 5,160,000 um2 (goal at most 5,300,000 um2)
   * - notch (northeast)
     - x from 1,200 um, y from 1,419 um
   * - die area of the L
     - 4,231,200 um2
   * - starting utilization of the L's core
     - 53.6%, measured by the floorplan check (band 50% to 54%)

The outline script aims at 52%, but its formula for the core area is a
little larger than the rows that are actually cut, so the floorplan check
measures 53.6% on the same netlist. The plan's 100 um channels would have
given a stack of 1,470.2 um and 1,940 x 2,730 um (5,296,200 um2), with the
floor binding on W.

The macros are placed as on A, even banks in the west stack from the top
and odd banks in the east stack from the bottom, each upper half R0 above
its channel and each lower half MX below it:

.. list-table::
   :header-rows: 1

   * - stack, x
     - bank
     - upper half, y
     - lower half, y
   * - west, 8.1 to 792.6 um
     - 0
     - 2,451.6 um
     - 2,252.8 um
   * -
     - 2
     - 2,094.1 um
     - 1,895.3 um
   * -
     - 4
     - 1,736.5 um
     - 1,537.7 um
   * -
     - 6
     - 1,378.9 um
     - 1,180.2 um
   * - east, 1,207.6 to 1,992.1 um
     - 1
     - 1,279.0 um
     - 1,080.2 um
   * -
     - 3
     - 921.5 um
     - 722.7 um
   * -
     - 5
     - 563.9 um
     - 365.1 um
   * -
     - 7
     - 206.3 um
     - 7.56 um

The y values are the macros' lower edges. The column enable bank is MX at
x 72.4 to 856.9 um and y 1,035.8 to 1,100.2 um, one channel below the west
stack, and leaves a way of 350.7 um to the east stack.

Pins
----

The pins follow A's rules. The formatter data runs up the notch's west
edge from the inside corner on Metal3 at 2.52 um, the first pin 10.08 um
above the corner, and the other formatter pins run east along the notch's
south edge on Metal2 at 2.4 um, the first 9.84 um from the corner. The
raster pins run down the west edge from 40 um below the west stack, and
ring, clock, reset, scan and ``test_mode`` pins are on the south edge west
of the east stack. The centres are in the integration notes.

Clock
-----

F keeps A's clock distribution: the same trunk, the same named levels on
the clock rule, and memory taps by the same rule, now 17 of them (one for
each window macro and one for the column enable bank). A trial tree on
the first placement, the flow's own tree with A's trunk and taps, gave the
builder's latency 1.50 to 1.56 ns, so no change to the tree was planned.

F's taps cross its macro channels, and their wires can detour around the
macros. In the first layout of release 1.6 bank 4's upper tap, 1,192 um
from its memory, was routed over about 2,100 um of Metal4 and Metal5, and
sign-off's extraction gave the memory's clock pin 0.404 ns at fast
against its 0.38 ns limit. The flow's own extraction put that wire at a
third of sign-off's resistance and could not see it. F therefore gives
every tap that reaches farther than 500 um a ``buf_8`` repeater beside its
memory, which 12 of the 17 taps have. The repeaters lower the leads,
which no longer come near 50%.

.. list-table::
   :header-rows: 1

   * - ``clk_core``, run f-5, the flow's extraction
     - slow
     - typical
     - fast
   * - mean insertion delay
     - 1.676 ns
     - 1.039 ns
     - 0.679 ns
   * - skew, share of the insertion delay
     - 0.142 ns, 8.5%
     - 0.088 ns, 8.5%
     - 0.060 ns, 8.8%
   * - window memory tap lead
     - 0.445 to 0.647 ns, 27% to 39%
     - 0.281 to 0.408 ns
     - 0.185 to 0.267 ns

The limits are A's: skew at most 15% of the insertion delay, a mean
insertion delay of at most 1.79 ns at slow, which the chip balances
against, and a lead of 15% to 50%. F keeps 1.79 ns, although it is more
than a quarter of F's own period (1.667 ns, which f-5 misses by
0.009 ns). The highest lead at slow is 39%, against 49% in run f-1,
before the repeaters.

Budgets and results
-------------------

The cell-area goal is at most 880,000 um2 (the plan's sum of 871,800 um2
and about 1%). The plan started from the B stepping and added the read
selects, the spares and the longer buses, and finding T2 of the design
review added the ties of the eight added macros, the eight half-select scan
flops and the enable split. Run f-1 measures 897,912 um2, over
the goal by 17,912 um2, so the cell area of F is open. Run f-5, on
release 1.6's RTL, measures 894,990 um2, still 14,990 um2 over.

.. list-table::
   :header-rows: 1

   * - class
     - F, run f-1
     - A, release 1.4 (route-11)
     - F over A
   * - tie cells
     - 10,966 um2 (1,511 cells)
     - 8,920 um2
     - 2,046 um2
   * - hold buffers
     - 16,068 um2 (1,259 cells)
     - 15,823 um2
     - 245 um2
   * - clock tree
     - 30,990 um2
     - 26,512 um2
     - 4,478 um2
   * - reset tree
     - 14,704 um2
     - 11,883 um2
     - 2,821 um2
   * - scan flops
     - 537,061 um2
     - 536,553 um2
     - 508 um2
   * - spare cells
     - 24,476 um2 (142 groups)
     - 19,995 um2 (116 groups)
     - 4,481 um2
   * - port buffers
     - 855 um2
     - 853 um2
     - 2 um2
   * - other cells
     - 262,792 um2
     - 224,811 um2
     - 37,981 um2
   * - total
     - 897,912 um2
     - 845,349 um2
     - 52,563 um2

A's classes are rounded and sum to 845,350 um2. The scan flops grew by the
eight half-select registers, as planned. The ties grew by 2,046 um2 against
the 1,495 um2 that T2 added for the macros' 1,648 tied pins. Most of the
excess is in the other cells: synthesis gives 31,473 cells (31,490
instances with the 17 macros) and 621,739 um2 of standard cells against
A's 608,742 um2, 12,997 um2 more, and the remaining growth of that class
comes in the layout, mostly from the timing-driven placement's repairs (64,282 um2 on F against 48,185 um2 on
A). Builds with ``clk_core`` at 7.143 ns and with the flow's transition
limit at 1.2 ns came to 895,138 and 891,144 um2, so neither the 150 MHz
clock nor the 0.8 ns limit accounts for the excess alone: the larger die,
its longer buses and the derivative's own cells do. Three attempts to
close the goal (power recovery to F's own transition bound, a denser
placement and 70 um channels) each broke another limit or gained less
than 2,500 um2 (run record f-area), so the goal stands in
``signoff/pending`` and F is not signed off.

.. list-table::
   :header-rows: 1

   * - figure, run f-1
     - value
     - goal or limit
   * - setup slack at slow, ``func_150``
     - +0.297 ns
     - met
   * - hold slack at fast, 60 ps uncertainty
     - +0.064 ns
     - met
   * - power on the workload at typical, at 6.667 ns
     - 44.99 mW
     - at most 46.0 mW
   * - static IR drop per rail
     - 0.126%
     - 3%
   * - die bounding box
     - 5,160,000 um2
     - at most 5,300,000 um2
   * - placed cells
     - 47,153
     -
   * - cell area
     - 897,912 um2
     - at most 880,000 um2, not met
