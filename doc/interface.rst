=====================================
rosewood-exseq slice: interface
=====================================

This is what the slice shows at its ports and registers. The function that
turns rows into mirror words is in *rosewood-exseq slice: specification*
(section Function), and a test can be written from the two documents alone.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 8.474 ns
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 50 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ras_valid``
     - in
     - 1
     - core
     - raster beat valid
   * - ``ras_ready``
     - out
     - 1
     - core
     - raster beat ready (register output)
   * - ``ras_data``
     - in
     - 64
     - core
     - raster beat, pixel ``64 n + j`` of the row in bit ``j`` of beat ``n``
   * - ``ras_last``
     - in
     - 1
     - core
     - last beat of a row
   * - ``fmt_req_valid``
     - in
     - 1
     - core
     - block request valid
   * - ``fmt_req_ready``
     - out
     - 1
     - core
     - block request ready (register output)
   * - ``fmt_req_block``
     - in
     - 4
     - core
     - reset block to load
   * - ``fmt_valid``
     - out
     - 1
     - core
     - mirror word valid (register output)
   * - ``fmt_ready``
     - in
     - 1
     - core
     - mirror word ready
   * - ``fmt_data``
     - out
     - 64
     - core
     - mirror bits, bit 0 the lowest column of the word
   * - ``fmt_row``
     - out
     - 10
     - core
     - mirror row, 0 to 767
   * - ``fmt_block``
     - out
     - 4
     - core
     - reset block
   * - ``fmt_last``
     - out
     - 1
     - core
     - last word of the block pass
   * - ``ring_data_in``
     - in
     - 1
     - ring
     - ring data from the previous slice
   * - ``ring_frame_in``
     - in
     - 1
     - ring
     - ring frame marker from the previous slice
   * - ``ring_data_out``
     - out
     - 1
     - ring
     - ring data to the next slice (register output)
   * - ``ring_frame_out``
     - out
     - 1
     - ring
     - ring frame marker to the next slice (register output)
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - test
     - bypasses the reset synchronizers, 0 in functional use
   * - ``scan_in``
     - in
     - 9
     - test
     - scan chain inputs, chains 0 to 7 on ``clk_core``, chain 8 on
       ``clk_ring``
   * - ``scan_out``
     - out
     - 9
     - test
     - scan chain outputs

Every handshake is valid/ready: a transfer takes place at a rising edge of
``clk_core`` at which both are high. A source keeps valid and its data
stable until the transfer, with one exception: a block request gives way to
a core reset. From the fall of ``rst_core_n`` until ``fmt_req_ready`` rises
again, the formatter may drop or change a waiting request, and the first
request accepted after the reset must be for block 0 (see the
specification, section Window). ``fmt_req_ready`` is low throughout, so a
request dropped in that time is never taken. All outputs come from
registers.

Derivative F has these ports, and the behaviour at them of metal revision
1 (A1), cycle for cycle, with ``clk_core`` at 6.667 ns.

Raster input
============

Each row is a run of beats ending with ``ras_last``. A row of exactly five
beats is good. A row of any other length is bad: beats after the fifth are
dropped, the row still takes its slot, and DROPPED_ROWS counts it. Bits 32 to
63 of the fifth beat are ignored.

``ras_ready`` is high while the write queue has room for the beat in the
input register and the beats that may still be accepted behind it, and a
beat that is accepted is never lost. The writer accepts a beat of row ``X``
only when the slot of ``X`` is released (``X <= min R[b] + 775``), or holds
it in its queue until then.

Block requests and mirror words
===============================

``fmt_req_ready`` is high while the generator is idle, and in the cycle in
which it issues the last word of the active pass, and at no other time. A
request accepted at a rising edge gives its first word on ``fmt_valid`` after
the eighth rising edge from it, when no write slot, column enable write,
unwritten row or full FIFO holds the generator. The requirement is 9 edges.

A pass that waits for its rows (after a core reset or a raster stall) issues
its first word once every row it reads is written. Words of one pass come in
row order and word order, and passes come in the order of their requests.
``fmt_valid`` stays high, with its word, until the formatter takes it.

Register ring
=============

Frames
------

A frame is a run of exactly 48 ``clk_ring`` cycles with ``ring_frame_in``
high, most significant bit first on ``ring_data_in``. Frames are separated
by at least one cycle with ``ring_frame_in`` low. A run of any other length
is passed on unchanged and not acted on.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:44
     - command: 0 empty, 1 write, 2 read, 3 commit, 4 enumerate; other
       values are passed on unchanged
   * - 43:40
     - slice number; 15 addresses every slice
   * - 39:32
     - register address
   * - 31:0
     - data

The segment delays ``ring_data_in`` and ``ring_frame_in`` by exactly 50
``clk_ring`` cycles: a bit sampled at one rising edge leaves on the outputs
from the 50th rising edge after it. A frame that the slice acts on leaves
with its header unchanged and its data field as below.

.. list-table::
   :header-rows: 1

   * - command
     - acts when
     - effect
     - data field passed on
   * - write
     - slice number is its own or 15
     - the register at the address takes the data (writable registers only)
     - unchanged
   * - read
     - slice number is its own
     - none
     - the register's value, zero-extended; 0 for an unused address
   * - commit
     - slice number is its own or 15
     - staged set copied to the committed set, with target frame
       ``data[15:0]``; a transfer to the core follows
     - unchanged
   * - enumerate
     - always
     - the slice number becomes ``data[3:0]``
     - ``data + 1`` (mod 2^32)

A read with slice number 15 is passed on unchanged. A slice number of 15
in SLICE_ID answers only broadcast frames.

Registers
---------

Addresses are in hexadecimal. Staged registers, ENABLE_ADDRESS, ENABLE_LOW
and ENABLE_HIGH are read back as written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 00
     - SLICE_ID
     - 3:0
     - read
     - 0
     - slice number, set by enumerate
   * - 01
     - CONTROL
     - 0
     - staged
     - 0
     - DOSE_CLEAR: clear every dose counter when this set is applied
   * - 02
     - ROW_TILT
     - 11:0
     - staged
     - 0
     - row drift per mirror column, 2^-20 row
   * - 03
     - ROW_ORIGIN
     - 19:0
     - staged
     - 0
     - row position of column 0, 2^-20 row
   * - 04
     - COLUMN_TILT
     - 11:0
     - staged
     - 0
     - column drift per mirror row, 2^-16 pixel
   * - 05
     - COLUMN_ORIGIN
     - 21:0
     - staged
     - 0
     - column position of mirror row 0, 2^-16 pixel
   * - 06
     - EXPOSURE_COUNT
     - 11:0
     - staged
     - 4095
     - rows of one phase exposed per block before blanking
   * - 07
     - SCROLL
     - 3:0
     - staged
     - 8
     - rows that each block moves on after each of its passes, 0 to 8; a
       write whose bits 3:0 exceed 8 stores 8
   * - 08
     - ENABLE_ADDRESS
     - 5:0
     - write
     - 0
     - column enable word, ``4 b + k``
   * - 09
     - ENABLE_LOW
     - 31:0
     - write
     - 0
     - enable bits 31:0
   * - 0A
     - ENABLE_HIGH
     - 31:0
     - write
     - 0
     - enable bits 63:32; a write sends ENABLE_LOW and ENABLE_HIGH to word
       ENABLE_ADDRESS
   * - 0B
     - COMMIT_TARGET
     - 15:0
     - read
     - 0
     - target frame of the last commit
   * - 0C
     - TRANSFER
     - 1:0
     - read
     - 0
     - bit 0 a configuration transfer waits or runs, bit 1 a column enable
       word waits or runs. Bit 0 reads 1 from at most four ``clk_ring``
       edges after ``rst_core_n`` falls, through the core reset, until the
       fresh transfer that follows it is done.
   * - 10
     - FRAME_COUNT
     - 15:0
     - read
     - 0
     - frame number, counted when a block 0 request is accepted, even if
       its pass then waits for its rows
   * - 11
     - DROPPED_ROWS
     - 15:0
     - read
     - 0
     - bad rows, each counted when it is written into its slot (not while
       the write queue holds it)
   * - 12
     - BLANKED_WORDS
     - 15:0
     - read
     - 0
     - words blanked because they read a bad row
   * - 13
     - LATE_COMMITS
     - 15:0
     - read
     - 0
     - committed sets dropped because their target frame had passed

Staged registers and ENABLE_* take effect only through a commit and an
enable transfer. A write to a read-only address is ignored.

FRAME_COUNT follows the frame number. DROPPED_ROWS, BLANKED_WORDS and
LATE_COMMITS count by one for each event and are cleared by a core reset.
In revisions A and B every counter wraps from 65,535 to 0. In revisions A1
and B1 (metal revision 1) and in derivative F, BLANKED_WORDS holds at 65,535 once it gets there,
until a core reset, and the other three still wrap. A ring read returns the
last copy that crossed from the core in either revision.

Transfers and their order
-------------------------

A configuration transfer and a column enable transfer never run at the same
time. A fresh configuration goes first, then a commit, then an enable word.
While both domains run, each transfer takes at most 12 ``clk_ring`` cycles,
and a ring frame takes 48, so a commit or an enable write is taken before
the next frame can bring another. A second commit before the first is sent
sends only the later set. An enable word that waits while the core is in
reset is dropped, and so is a running one; the host writes enable words once
the core's readies are up.

The host sets a commit's target at least three frames after the FRAME_COUNT
it read, and sends the next commit only once the previous target frame has
started. A set whose target has passed when it could apply is dropped and
counted in LATE_COMMITS (see the specification, section Configuration).

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write on one bank in one cycle
     - the read goes; the write waits, and after eight cycles takes a write
       slot in which no word is issued
   * - a write into a slot that a block still reads
     - cannot happen: the writer holds the row until the slot is released,
       and ``ras_ready`` falls once its queue is full
   * - a request for the active block
     - accepted with the last word, as any other; the next pass starts from
       ``R[b]`` moved on by SCROLL and from the dose counts after the last
       row, and its first word issues in the next cycle
   * - a ring write during a configuration transfer
     - the staged set takes the write; the transfer carries the committed
       set, which the write does not touch
   * - a commit during a configuration transfer
     - the committed set is replaced, and one more transfer follows with the
       later set
   * - a column enable write during block passes
     - the word is written in one write slot; words issued before that slot
       use the old enables and words after it the new ones; which word is
       the first is not fixed
   * - a configuration apply and a pass of block 0
     - the pending set applies before that pass, and the pass and the rest
       of the frame use it; a DOSE_CLEAR in it also clears the counts of the
       pass that ended in the same cycle
   * - a commit that reaches a core with no configuration
     - it replaces the waiting fresh set and applies once its mask is
       complete
   * - a commit whose target has passed
     - dropped and counted in LATE_COMMITS; the active set stays
   * - a request after whose pass a block's first row is more than 726 rows
       ahead of the lowest
     - a later pass can wait for rows that cannot be released (once SCROLL
       is lowered, for example), and the slice stops until a core reset.
       The formatter must not do this.
   * - a core reset during a transfer
     - the transfer is dropped on both sides; after the reset a fresh
       transfer of the committed set follows, which the core applies at once.
       A commit made while the core is in reset is carried by that fresh
       transfer alone and applied without waiting for its target. A status
       transfer that the ring captured before the reset may still be copied
       on, whole.
   * - a ring reset during a transfer
     - the transfer is dropped on both sides, and a core that has a
       configuration keeps it and any pending set it had already taken; the
       fresh transfer that follows is then ignored. A set or enable word that
       the core captured before the reset may still be copied on, whole.
   * - the sending side's reset at or before the capture edge
     - the capture is discarded
   * - the other domain's reset on a copy edge
     - the copy takes the captured value whole or not at all, and the
       pending set, the column enable write, the status copies and the
       TRANSFER reply each hold the old value or the new one

Resets
======

A core reset (``rst_core_n`` low) clears, at once and until two
``clk_core`` edges after it rises:

- ``ras_ready``, ``fmt_req_ready`` and ``fmt_valid`` low, the FIFO empty
- every pass stopped, ``R[b] = 48 b``, the next beat taken as beat 0 of
  substrate row 0, every slot free and every bad flag clear
- every dose counter 0, FRAME_COUNT, DROPPED_ROWS, BLANKED_WORDS and
  LATE_COMMITS 0, no configuration and no pending set

After it ends, the core writes all ones into the 64 column enable words (64
cycles) and waits for the fresh configuration. Only then do ``ras_ready``
and ``fmt_req_ready`` rise. The first beat accepted after that is beat 0 of
row 0.

A ring reset (``rst_ring_n`` low) clears the ring registers to their reset
values and SLICE_ID to 0, and the segment passes nothing (``ring_frame_out``
and ``ring_data_out`` low) until two ``clk_ring`` edges after it rises. The
first input bit taken is the one sampled at the third ``clk_ring`` edge after
the rise. Frames already in the segment are lost. The core keeps running on
its configuration. SLICE_ID must be set again by an enumerate frame.

In the shift mode (``test_mode`` high) the reset synchronizers pass the reset
ports through, and the tester holds both resets inactive.
