Route 12: transfer resets held at the receiving clock's edges
=============================================================

Runs ``route-12`` (A), ``eco-b-7`` (B), ``metal-a1-5`` (A1) and
``metal-b1-5`` (B1) were built by ``make`` at commit ``93a22a6`` and judged
there by whole sign-off runs with the kit's extra DRC rules (862 rules),
whose figures went into ``runs/signoff.csv``. Every group passed on all
four but the record check, which compared the new figures with release
1.5's before they were written. The layout picture is ``runs/route-12.png``.

Cause
-----

A reset of one domain cleared the other domain's side of both transfers
asynchronously, through a synchronizer copy that asserted at once. At a
copy edge, registers that only their own domain's reset clears loaded from
registers, and through clock-gate enables, that the other reset could clear
inside the edge's setup and hold window. A configuration set, a column
enable word, a status copy or the TRANSFER reply could take a mix of old
and cleared bits. The reset-domain check (``make reset-domains``) lists the
crossings on the synthesized netlist of release 1.5's RTL (``26e76ba``),
38 groups into 247 register bits, among them::

    crossing: `u_ring.u_config_sync.pending_set` [79 bits] <- `u_ring.u_config_sync.staging_payload` [79 bits] over rst_ring_n
    crossing: `u_ring.u_config_sync.pending_valid` [1 bit] <- `u_ring.u_config_sync.config_check` [2 bits] over rst_ring_n
    crossing: `u_ring.u_config_sync.enable_write_word` [64 bits] <- `u_ring.u_config_sync.staging_payload` [64 bits] over rst_ring_n
    crossing: `u_ring.u_config_sync.frame_count_copy` [16 bits] <- `u_ring.u_config_sync.status_staging` [16 bits] over rst_core_n
    crossing: `u_ring.data_stage` [2 bits] <- `u_ring.u_config_sync.config_busy` [1 bit] over rst_core_n
    reset-domains: FAIL, 38 crossing groups into 247 register bits, ...

The destinations were the pending set and its valid bit, the row offset
mask's counters, the column enable write (address, word, valid), the four
status copies and the ring segment's data stages. 175 core and 178 ring
registers were cleared by both resets.

Fix
---

Commit ``27d54ab``: each side of the transfers is reset asynchronously by
its own domain's reset only and held clear, at its own clock edges, while
the other domain is in reset (specification, Transfers). The copy comes
four cycles after the capture. The core side waits after its own reset
until it has seen the ring side held and running again. On the new
netlist the check passes with the one intended crossing, the ring's
synchronizer of the core reset::

    allowed: `u_ring.u_config_sync.u_core_reset_seen_sync.first_stage` [1 bit] <- `u_core_reset_ring_sync.second_stage` [1 bit] over rst_core_n
    reset-domains: PASS, 8454 registers in 2 clock domains, 182817 loads within a domain, 1 allowed crossing group and no other

The reset-edge bench (``make reset-edge``) sweeps the other domain's reset
across each transfer's capture and copy edges: 284 trials, each old or new
and whole. It gave no mix on release 1.5's RTL either (248 trials), because
a zero-delay simulation orders a reset and a clock edge one way every
time, so the structural check is the one that tells the two apart. Its bad
case fails on a pending set that loads from the ring's held payload.

The first A layout of the new RTL failed the clock report: bank 1's tap
lead came out 0.821 ns at slow, 50% of the 1.642 ns insertion delay, with
the window banks' leads at 0.609 to 0.821 ns, 0.05 to 0.13 ns above the tap
trial's estimates against an aim of 0.70 ns. Commit ``93a22a6`` lowers the
aim to 0.62 ns (specification, Clock and reset distribution). The B
stepping's ECO and metal revision 1's ECO ran unchanged on the new A
database. No ECO script or patch became unneeded.

Before and after
----------------

Release 1.5 is runs route-11, eco-b-6, metal-a1-4 and metal-b1-4.

.. list-table::
   :header-rows: 1

   * - figure
     - A, release 1.5
     - A, route-12
     - B, release 1.5
     - B, eco-b-7
   * - cells after synthesis
     - 30,156
     - 30,229
     - 30,156
     - 30,229
   * - setup at slow, ``func_140`` / ``func``, ns
     - +0.287 / +1.618
     - +0.218 / +1.549
     - +0.284 / +1.615
     - +0.209 / +1.540
   * - setup at typical / fast, ``func_140``, ns
     - +1.732 / +2.063
     - +1.755 / +2.081
     - not recorded
     - +1.755 / +2.081
   * - hold at slow / typical / fast, ns
     - +0.327 / +0.154 / +0.066
     - +0.205 / +0.145 / +0.077
     - +0.307 / +0.135 / +0.046
     - +0.273 / +0.144 / +0.057
   * - worst transition on core nets, ns
     - 1.016
     - 0.975
     - 0.740
     - 0.711
   * - cell area, um2 (goal 850,000)
     - 845,349
     - 848,504
     - 846,042
     - 849,459
   * - power, workload at typical, 140 MHz, mW
     - 40.36
     - 40.06
     - 40.37
     - 40.10
   * - hold buffers
     - 1.87% (1,038)
     - 1.74% (996)
     - 1.87% (1,038)
     - 1.76% (1,015)
   * - ``clk_core`` insertion at slow, ns
     - 1.582
     - 1.621
     - 1.581
     - 1.622
   * - ``clk_core`` skew at slow, ns, and share, slow / typical / fast
     - 0.115, 7.3% / 8.9% / 10.6%
     - 0.168, 10.4% / 10.9% / 9.7%
     - 0.112 at slow
     - 0.167, 10.3% at slow
   * - window tap leads at slow, ns
     - 0.555 to 0.657
     - 0.519 to 0.702 (32% to 43%)
     -
     -
   * - IR drop, VDD
     - 0.087%
     - 0.127%
     - not recorded
     - 0.128%
   * - cells the ECO added, resized, moved
     -
     -
     - 66, 47, 13 (0.031%)
     - 96, 89, 16 of 42,370 (0.038%)

The worst setup path in both modes is the window read of bank 6
(``A_DOUT[49]`` to ``capture_data[49]``), whose tap leads by 0.519 ns at
slow, the smallest of the eight. The worst hold at fast is a scan path
between two bad-flag registers of the raster writer (+0.077 ns with 40 ps
of uncertainty). Power recovery sized down 254 cells (697 um2) and kept
+0.677 ns through them on the flow's extraction. The crosstalk step flags
one data net at 0.63 of the supply and no clock, reset or tie net; the
longest tie net is 104 um. Spares: 116 groups, farthest register 94.0 um.
Scan: 9 chains, 8,454 flops. Coverage: 800 of 800 lines, 356 of 363
branches (the same seven uncovered branches). Mutants: 27 of 30 caught, 4
proved equivalent, 19 of 20 control.

A1 and B1 equal A and B within 0.001 ns and 0.01 mW (A1 +0.218 ns,
B1 +0.209 ns at slow in ``func_140``; hold at fast +0.077 and +0.057 ns). The metal ECO used 13
spare cells of groups spare_g039 and spare_g050 and added, moved and
resized none. The reference synthesis of the patched RTL has 30,218 cells.

Not checked here
----------------

- The cell area margins are thin: A is 1,496 um2 and B 541 um2 under the
  850,000 um2 goal.
- The reset-edge bench cannot show a mix in a zero-delay simulation. A
  timed gate-level run of the same sweep was not made.
- The reset-domain check does not run on the metal revision 1 netlists,
  whose patch changes only the BLANKED_WORDS counter.
