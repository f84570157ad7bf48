============================
Design review of the plan
============================

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported the faults below, each with its failing case. A
second reading of the plan added S1 to S4. The specification's own changes
(row offsets per configuration instead of a row position accumulator, the
configuration transfers and commits) had the same kind of review, which
found C1 to C9. A review of what had landed, after the RTL freeze, found F1
to F3. The plan for release 1.1 (spare cells and metal revision 1) was
reviewed before work on it and gave M1 to M4, and a review of release 1.0
gave F4 and F5. The plan for release 1.2 (clock and reset nets on routing
rules) was read against the requirements and gave N1 to N4, and the plan
for release 1.3 (power and area recovery) was read against the
requirements and the landed project and gave P1 to P4. The plan for
release 1.4 (the 140 MHz grade) was read the same way and gave three
faults, listed in a table of their own at the end as S1 to S3 of that
review (not the S1 to S4 above). The plan for release 1.5 (derivative F)
gave T1 and T2, in the table Release 1.5 plan. The specification carries
every fix, and
each row names the bench run or flow run that covers it, or says that none
does.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A request accepted while a block streams waits for it, up to 199
       cycles against 9. Requesting only after ``fmt_last`` costs 8 idle
       cycles a block, 3,216 cycles a frame against 3,136.
     - high
     - ``fmt_req_ready`` only while idle or on the active pass's last word,
       so acceptance to first word is 8 edges and blocks run back to back
     - bench runs latency (an assertion on every request, request_latency) and workload (frame_cycles)
   * - R2
     - A frame reads 769 to 770 rows, not 768, and nothing stops the
       generator from reading a row that has not arrived after a raster
       stall or a core reset.
     - high
     - written-up-to pointer; a pass waits until rows up to ``R[b] + 49``
       are written; slots released at ``min R[b] + 775``
     - bench runs stalls (raster stalls in mid-frame), contexts (rows arriving after the request), core_reset (frames before the window is full), workload (SCROLL 8)
   * - R3
     - ``ras_ready`` falls only when the slots are full, so at full rate a
       beat waiting for a busy bank is overrun.
     - high
     - eight-beat write queue; ``ras_ready`` from its free space with room
       for the beats in flight
     - bench runs workload and stalls (full-rate bursts with bank conflicts, every word scored)
   * - R4
     - One constant tilt step per word cannot follow a mirror row, and the
       phase changes within a row.
     - high
     - row offsets per column from the configuration, column offset and
       phase once per mirror row
     - bench run tilt (tilts 0 and 4095, column offsets 0 and 63, row offset boundary)
   * - R5
     - Counting each word as an exposure blanks most words of a block's
       first pass.
     - high
     - the row's counter is compared once per row and counts once per row;
       a reached count blanks the whole row
     - bench run dose (small exposure count, blanked rows against the model)
   * - R6
     - A core reset alone after ring writes leaves the core on reset values;
       a ring reset during a transfer makes the core take a mix of bits.
     - high
     - request and acknowledge handshake, each side held while the other
       domain is in reset, fresh transfer of the committed set after a core
       reset
     - bench runs core_reset and ring_reset (each reset alone in mid-traffic and during a transfer, access in the first cycle after)
   * - R7
     - The 512x64 macro has its pins on the bottom edge in N, so the plan's
       orientations faced no pin edge to a channel.
     - high
     - N above each channel, MX below it
     - floorplan check in CI (every macro pin edge faces its channel)
   * - R8
     - A stack with channels and halos is about 1,025 um, against 900 um for
       the upper leg.
     - medium
     - the west stack runs below the corner line, raster pins below it, and
       the stack heights enter the outline
     - floorplan run and its picture; floorplan check in CI (pin sides, keep-outs)
   * - R9
     - The same block requested twice reloads counts from before the first
       pass, so its phases pass the exposure count.
     - medium
     - next-state write-back, and carry-over of the working set
     - bench runs dose and latency (the same block twice back to back)
   * - R10
     - With a registered ``fmt_ready`` the FIFO loses or repeats the word
       offered when ready falls.
     - medium
     - FIFO pop on live ``fmt_valid`` and ``fmt_ready``; the registered copy
       feeds only the credits
     - bench runs stalls, seeds 1 and 2 (ready falling on an issue cycle, every word scored)
   * - R11
     - A short row leaves a stale word or shifts later rows; a long row
       writes into another slot.
     - medium
     - slot advances on ``ras_last``, a sixth beat is never written, bad
       rows are blanked and counted
     - bench run rows (short and long rows, then good rows, status read over the ring)
   * - R12
     - SRAM input hold of 0.7 to 1.05 ns at slow against 0.3 to 0.45 ns of
       flop clock to output needs about 1,400 delay cells.
     - medium
     - SRAM clock pins tapped about 0.5 ns ahead of their bank registers
     - placed and routed timing at both corners, and the hold-buffer share script
   * - R13
     - PHASES moves the count by only 6%, and a phase from the top fraction
       bits serves only 4 and 8.
     - medium
     - phase ``(frac * PHASES) >> 16`` one row ahead; cells counted per unit
     - first synthesis count per unit in the run records
   * - S1
     - A 10 ns core reset pulse can fall between two ``clk_ring`` edges, so
       the ring never sees it and both handshakes wait for each other.
     - high
     - the ring's copy of the core reset asserts asynchronously and holds
       for at least one ring cycle, which holds the ring side clear, and the
       core side waits until it has seen that hold
     - bench run core_reset (10 ns pulses swept across a transfer)
   * - S2
     - The column enable bank has no write path and no free cycle for a
       write.
     - high
     - ring registers for one 64-bit word, a transfer into the core and one
       write slot of the generator
     - bench run ring (column enable words written over the ring and scored)
   * - S3
     - A ring reset 1 ns before the core's capture edge lets the core take a
       mix of old and cleared bits.
     - high
     - staging register, copied on four core cycles after the capture; a
       ring reset holds the core side by the third, which discards it
     - bench run ring_reset (ring resets placed around the core capture edge)
   * - S4
     - A scroll change written to the four slices one by one can straddle a
       frame boundary and leave them on different rows for good.
     - medium
     - staged set, broadcast commit with a target frame, applied by every
       slice at that frame
     - bench run ring (broadcast commit applied exactly at its target frame)
   * - C1
     - A broadcast commit reaches the last slice about 10 us after the
       first; with the target one frame ahead, some slices apply the set a
       frame later than others, for good if SCROLL changed.
     - high
     - a set applies only at the frame equal to its target; a late set is
       dropped and counted in LATE_COMMITS; the host sets the target at
       least three frames after the FRAME_COUNT it read
     - bench run ring (late targets dropped and counted, an exact target
       applied), core_reset (count cleared by a core reset)
   * - C2
     - A commit arriving while the fresh set's mask is computed, after a
       core reset, could either deadlock or be lost.
     - high
     - while the core has no configuration, each arriving set replaces the
       one waiting and applies once its mask is complete
     - bench run core_reset (commit during a held core reset)
   * - C3
     - Two commits one ring frame apart can leave slices on different sets
       for one frame.
     - medium
     - the host sends the next commit only after the previous target frame
       has started; a later set replaces a pending one
     - a rule for the host, stated in the interface; no bench run
   * - C4
     - Repeating block 15 pushes its rows beyond the release limit, and the
       slice stops.
     - medium
     - the formatter keeps every block within 726 rows of the lowest; stated
       in the specification and the interface
     - a rule for the formatter; no bench run
   * - C5
     - SCROLL up to 15 allows 75 raster beats a frame, beyond the 64 write
       slots of the requirement.
     - medium
     - SCROLL capped at 8
     - bench run tilt (writes of 15 and 9 read back as 8 and act as 8)
   * - C6
     - The next block is known one cycle ahead, so the phase of a pass's
       first row cannot come from the previous row's accumulator.
     - medium
     - a table of the 16 blocks' column start values and row-0 phases,
       filled after each configuration applies
     - bench runs contexts and dose (blocks out of order, eight phases)
   * - C7
     - Unbounded row numbers have no width, and a finite counter that wraps
       becomes the minimum and stops the writer.
     - medium
     - row numbers modulo 4,096 with modular compares, slots counted apart
     - bench run wrap: SCROLL 8 from reset for 516 frames, so that rows
       pass 4,096 in frame 417 and every block's first row has wrapped by
       frame 512. The raster stops at row 4,095, so block 15 of frame 417
       waits on the window for the first rows past the wrap, and block 15
       is requested twice in frame 418. Frames 415 to 419 are scored word by
       word, and every word of the run is checked by word count and a
       running signature, which the model also computes, at 34 checkpoints.
   * - C8
     - Enable words written while the core is in reset or filling have no
       stated outcome.
     - low
     - a waiting or running enable word is dropped by a core reset; the
       host writes enable words once the readies are up
     - a rule for the host, stated in the interface; no bench run
   * - C9
     - A dose clear at a frame start meets the previous pass's write-back,
       and lowering EXPOSURE_COUNT leaves counters above it.
     - low
     - the clear wins; "reached" means equal or above
     - bench runs contexts (clear while every counter is non-zero) and dose
   * - F1
     - Row numbers wrap at 4,096 after about 512 frames at SCROLL 8, so
       every real exposure crosses the wrap, some of them during a raster
       stall or a repeated block, and no bench run reached it.
     - high
     - none needed in the design; a bench run crosses the wrap
     - bench run wrap (see C7)
   * - F2
     - The raster writer's bad-row flags (776) are looked up with a 10-bit
       slot, and the output FIFO's 11 entries with a 4-bit pointer. States
       that read past either end give x, and the equivalence proofs passed
       only with the reference's x taken as any value, so a netlist that
       differed in those states would still have passed.
     - medium
     - the lookup slot and the read index are held inside their arrays,
       with no added storage; the equivalence jobs no longer let the
       reference's x stand for any value
     - equivalence proofs of the placed A netlist and the B stepping's
       final netlist, with the stricter x setting
   * - F3
     - The block did not check metal density, the SRAMs' insides, the IR
       drop from the chip's feed points or crosstalk on its clock nets, and
       the integration notes did not say so in one place.
     - low
     - integration notes, section What the chip must check
     - none; a note for chip integration
   * - F4
     - The README named a tag, v1.0, that a fresh clone of the repository
       does not hold.
     - low
     - the README names release commits; a tag is named only where a fresh
       clone shows it
     - none; a rule for the README
   * - F5
     - In the release 1.0 layout the core reset reached the row generator's
       ``minimum_row`` registers through about 25 repair buffers in series,
       7.09 ns after the clock edge with 0.345 ns of transition. Recovery
       met by 2.59 ns, but the distribution was left to timing repair.
     - low
     - the flow builds each synchronized reset's distribution as a planned
       buffer tree by region, right after the first global placement
     - run record route-8: arrival spread, chain depth and recovery slack
       before and after
   * - M1
     - A spare register inserted before the scan swap is rebuilt as an
       unplaced scan flop and stitched from a tie cell's clock. Inserted
       after the swap, it fails the floorplan check's scan rule and the
       flow's unclocked-register check.
     - high
     - spares go in after the scan swap and before global placement. The
       scan swap, the scan stitch, the floorplan check's scan rule and the
       flow's unclocked-register check pass over a ``spare_*`` register
       whose clock and reset sit on its own group's tie cells, and over no
       other cell
     - CI flow through global placement with its checks; scan flush of
       every stepping; ``make checks-selftest`` shows each skip failing on
       a spare register that has lost its name
   * - M2
     - With rows going bad only after a good window, at most 8 new bad rows
       a frame blank at most about 21,000 words in 25 frames, so
       BLANKED_WORDS never reaches 65,535 and a saturation is never seen.
     - high
     - after a core reset every row is bad from the first row on, the
       776-row fill included, for at least 22 whole frames in block order
       (3,072 blanked words a frame)
     - bench run rows: BLANKED_WORDS read over the ring before and after
       65,535, which shows the wrap on the base RTL and the saturation on
       the revision 1 RTL, each against the model
   * - M3
     - A new bench run for the saturation would be the thirteenth, and
       sign-off allows twelve, so A1 and B1 could not pass.
     - high
     - the saturation case goes into the existing run rows
     - sign-off of A1 and B1
   * - M4
     - About 51 spare groups (1% of the cell area) leave registers 125 to
       140 um from a group, against 100 um, and groups in the bank channels
       could sit under the bank registers, which are placed by pin.
     - medium
     - groups on a staggered lattice with a greedy cover of what it leaves
       out of reach, about 2% of the cell area; channel groups only on
       rows left free after the bank registers are placed
     - floorplan check on each final layout: every register within 100 um
       of a group
   * - N1
     - Reset nets cleared on A at about 0.45 of the supply can reach about
       0.7 on B, because the B stepping's ECO sharpens aggressor edges from
       1.2 to 0.8 ns and adds hold buffers beside the reset leaves, and the
       ECO had no crosstalk step, so a flag would show only at acceptance.
     - high
     - the reset trees' drivers, buffering and spacing are chosen on a
       trial B built from the candidate A; the crosstalk estimate is a
       failing step after the base flow, the B stepping's ECO and each
       metal ECO
     - crosstalk estimate of the final B layout; ``make crosstalk-bad``
       shows the B ECO, the base flow and the metal ECO each stopping on a
       weakened reset tree (also in CI); run record route-9
   * - N2
     - The metal ECO's incremental route rips up neighbours and clock
       trunks, so spacing or layers that A got from routing rather than
       from a rule on the net are lost on A1 and B1, where no driver or
       buffer may change, and a moved trunk shifts the memory taps' lead.
     - high
     - spacing as routing rules on the nets; the metal ECO fails if any
       clock or reset net's wires or any rule changed; the estimate and
       hold timing run over A1 and B1
     - sign-off of A1 and B1 (frozen clock tree, hold at every corner);
       crosstalk estimate of A1 and B1; the held-wire comparison after
       each metal ECO; the ruled-list check
   * - N3
     - A rule on every net that drives a buffer, a gate or a tap covers
       about 150 nets, about 12 a bank channel beside the buses; a
       double-spaced bundle of n nets takes 2n + 1 tracks, and a detour
       chosen at global route lengthens a branch that the tree builder
       balanced on straight routes.
     - medium
     - named levels only (root and trunk, gate inputs, upper levels,
       taps), leaf-driver nets on the default rule; the count and length
       of ruled nets reported from the built tree; the ``clk_core`` trunk
       placed before the tree is built, away from the column enable
       bank's east end; demand judged at every channel mouth, the corner
       and past the column enable bank
     - ``make congestion`` (global-route demand and overflow by region);
       the clock report (skew, insertion delay, tap lead, with their
       limits) before and after in run record route-9
   * - N4
     - Repair on ruled clock nets has stopped the router, and the known
       way round it drops the rule silently; sign-off reads no routing
       rule, so a B whose trunks lost theirs would still sign off.
     - low
     - the rule goes on by name after the last repair; the B stepping's ECO
       lifts it only around its repairs and restores it before it routes;
       the ruled list is compared across A, B, A1 and B1
     - ruled-list check on the four final layouts, seen to fail on a copy
       of A with one rule removed (``make ruled-list-bad``, also in CI)
   * - P1
     - The kit's tie cells have no timing arc or limit, so no transition,
       capacitance or fanout check binds a tie net. A tie shared to the
       limits' reach would drive 8 reset pins over about 400 um with a
       ``buf_1``-sized device, where reset nets of 534 and 544 um driven by
       ``buf_2`` were flagged at 0.62 to 0.67 of the supply, and the
       estimate's reset class left tie nets out, so nothing would stop it.
     - high
     - ties shared only within 50 um of half perimeter, 8 pins at most;
       tie nets into reset, set and memory control or BIST pins in the
       reset class; tie nets held and never buffered. The estimate was
       seen to pass over tie nets, so the crosstalk step also stops on a
       tie net of the reset class over 200 um of routed wire
     - the crosstalk step on A, B, A1 and B1; ``make crosstalk-bad``, whose
       copy with one tie net of 1,168 um stops the base flow, the B
       stepping's ECO and the metal ECO
   * - P2
     - Gating by load share picks the status counters, which load in none
       of the workload's cycles. A gated BLANKED_WORDS would make metal
       revision 1's patch fail to apply and its ECO find no fan-in of the
       counter, so A1 and B1 could not be built.
     - medium
     - the four status counters stay on the free-running clock, and the
       specification's list of gates says so
     - ``make revision1`` (the patch applies without fuzz), the metal ECOs
       of A1 and B1 and their sign-off
   * - P3
     - Each new gate's clock net is a ruled gate net and its parent an
       upper net; bad flags gated by groups of 8 slots would add 97 gates
       and about 100 double-spaced nets beside the writer and the inside
       corner, where 21 gcells were already over the adjusted capacity.
     - low
     - bad flags gated by groups of 64 slots (13 gates) and the FIFO by
       entry (12 gates); the ruled levels restated in the specification;
       demand judged again at every mouth, the corner and past the column
       enable bank
     - ``make congestion``; the ruled count and length against release 1.2
       in run record route-10
   * - P4
     - Recovery after the last repair meets nothing that checks it. The
       flow's timer read 0.72 ns where sign-off read 0.82 ns, so a cell
       downsized to A's 1.2 ns could sign off near 1.37 ns, and every net
       that recovery pushes over the B ECO's margin is sized back by it,
       spending B's move budget.
     - low
     - recovery holds every pin to 0.52 ns on placement estimates (B's
       0.8 ns less the ECO's 20% and 0.12 ns for the estimates) and to
       1.0 ns of setup slack, and the stage stops on a pin left over its
       bound; the 0.85 ns setup floor is judged on extracted parasitics
     - whole sign-off runs route-10 and eco-b-5 (transition, setup at
       slow); the cells that the B ECO adds, resizes and moves against
       release 1.2 in run record route-10

Release 1.4 plan
================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan's budget started from release 1.2's worst path (+1.538 ns
       at 8.474 ns, so +0.21 ns at 7.143 ns) and put release 1.3's loss of
       0.40 ns down to power recovery. Release 1.3's worst path is
       +1.137 ns, so -0.194 ns at 7.143 ns, no record named it, and
       recovery had touched only 247 cells, while the lowest tap lead fell
       from 0.515 to 0.435 ns and skew at slow rose from 0.159 to 0.229 ns.
     - high
     - the released A and B layouts timed at 7.143 ns before any budget,
       the failing endpoints grouped by kind and each kind's worst path
       split into its parts (``make timing-by-kind``). The path is
       ``fmt_ready`` to the FIFO output register, whose pop logic grew by
       0.57 ns in release 1.3. Taps lead by tapping the memories earlier,
       never by delaying the register branches.
     - the before table of run record route-11 (A and B of clean-5 at
       7.143 ns); whole sign-off runs of A and B in ``func_140``
   * - S2
     - The plan took 5,070 um2 of cell-area headroom from A, but B stood at
       845,997 um2 with 4,003 um2 to spare and its ECO had added 1,067 um2;
       undoing recovery could cost up to 744 um2, and hold repair at
       0.05 ns had missed hold on extraction by 0.04 ns.
     - medium
     - area budgeted against B, with A under about 848,900 um2 and B's
       growth measured again; hold repair kept at 0.1 ns on global routes;
       no spare change was needed
     - goal ``cell_area_um2`` on A, B, A1 and B1; cell area by class and
       the B ECO's cells in run record route-11
   * - S3
     - The plan allowed an RTL change that keeps request latency within 9
       cycles, but the locked bench fails any request without a word 8
       edges after acceptance and holds every port cycle for cycle, so
       splitting the transport and bank select stage would fail it.
     - medium
     - an RTL change may only move logic between existing stages, with the
       stage table and the 8-edge latency kept; the one-cycle loop closes
       by placement, sizing and the clock. No RTL change was needed.
     - the locked bench on the RTL and the netlists; goal
       ``bench_max_request_latency``

Release 1.5 plan
================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The plan put the stack at about 1,420 um and H near 2,640 um, from
       the cell and macro area over 0.52 and 0.82. A's own rule, with the
       halos at the joints and the die margin, gives a stack of 1,470 um
       and H = 2,730 um at 100 um channels, and a bounding box of
       5,296,200 um2, over the 5,200,000 um2 that the plan meant to lock.
     - high
     - the outline derived again with A's rule, margins and the column
       enable floor, and the goal set at 5,300,000 um2. The channel width
       follows from one bank's cells and pin access, 80 um, which gives
       2,000 x 2,580 um and 5,160,000 um2.
     - goal ``die_area_um2`` in F's sign-off; the floorplan check on F
       (``make check-floorplan-f``), seen to fail on flipped and traded
       bank halves (``make check-floorplan-f-bad``)
   * - T2
     - The 870,000 um2 cell-area budget left 668 um2 and left out the
       eight added macros' 1,648 tied pins (at least 206 tie cells,
       1,495 um2), the eight half-select scan flops (508 um2) and the split
       enable (116 um2), so the sum came to at least 871,451 um2.
     - medium
     - goal 880,000 um2, the plan's sum of 871,800 um2 and about 1%.
       Open: the first layout, run f-1, has 897,912 um2, 17,912 um2 over
       the goal, and three attempts did not close it, so the goal stands
       in the pending list.
     - goal ``cell_area_um2`` in F's sign-off; cell area by class in run
       records f-1 and f-area (``make checks-f``, cell-area)
