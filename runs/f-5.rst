F 5: derivative F on release 1.6's RTL
======================================

Run ``f-5`` is derivative F built by ``make flow-f`` and ``make views-f``
at commit ``93a22a6`` and judged there by a whole sign-off run with the
kit's extra DRC rules (862 rules), which passed every group but the goals,
open on the pending cell area, and the record check, which still held run
f-1's figures before they were written into ``runs/signoff.csv``. F's RTL
is metal revision 1's copy with the transfer resets of route-12 (run record
route-12) and the window banks on two macros each. The layout picture is
``runs/f-5.png``.

The first F layout on the new RTL
---------------------------------

F's first layout at ``27d54ab`` failed sign-off's transition check on one
memory clock pin, all else passing::

    fail slew/func_150/typ_1p20V_25C: 1 pins over; worst u_window.gen_bank[4].u_bank.u_sram.u_upper/A_CLK 0.4766 ns (at most 0.476)
    fail slew/func_150/fast_1p32V_m40C: 1 pins over; worst u_window.gen_bank[4].u_bank.u_sram.u_upper/A_CLK 0.4041 ns (at most 0.38)

The tap, a ``buf_16`` beside a tree driver 1,192 um away, reached its
memory over about 2,100 um of Metal4 and Metal5 around the west macro
stack. Sign-off's extraction gives that net 1,645 Ohm and 0.246 pF at fast,
the flow's own 540 Ohm and 0.291 pF, so the flow's timer put the pin at
0.18 ns and could not see the miss. On sign-off's parasitics the 17 memory
clock pins ranged from 0.07 to 0.57 ns at slow, and the three over 0.4 ns
sat on taps of 613 to 1,192 um.

Commit ``21fd832`` gives F's taps that reach farther than 500 um a
``buf_8`` repeater beside the memory, chosen in the tap's own trial. Twelve
of the seventeen taps have one. Trial build ``f2``, judged by sign-off's
timing groups, met every transition (worst memory clock pin 0.229 ns at
fast against 0.38 ns). The window aim of commit ``93a22a6`` left F's tap
choices as they were, since every F lead lies below it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - f-1 (release 1.5)
     - f-5
   * - cells after synthesis
     - 31,473
     - 31,584
   * - worst setup at slow, ``func_150``
     - +0.297 ns
     - +0.510 ns, ``fmt_ready`` to ``u_output_fifo.fmt_data[58]``
   * - setup at typical / fast
     - +1.264 / +1.593 ns
     - +1.319 / +1.625 ns
   * - hold at slow / typical / fast, 60 ps
     - +0.321 / +0.160 / +0.064 ns
     - +0.170 / +0.121 / +0.070 ns
   * - worst transition on core nets
     - 0.667 ns
     - 0.759 ns (limit 0.8)
   * - worst memory clock pin transition at fast
     - not recorded
     - 0.229 ns (limit 0.38)
   * - cell area (goal 880,000 um2)
     - 897,912 um2
     - 894,990 um2, not met
   * - power, workload at typical
     - 44.99 mW
     - 44.70 mW
   * - hold buffers
     - 1.79% (1,259)
     - 2.07% (1,365)
   * - ``clk_core`` insertion at slow, skew share slow / typical / fast
     - 1.647 ns, 8.1% / 7.0% / 10.4%
     - 1.676 ns, 8.5% / 8.5% / 8.8%
   * - window tap leads at slow
     - 0.588 to 0.800 ns (36% to 49%)
     - 0.445 to 0.647 ns (27% to 39%)
   * - power recovery
     - 1,351 cells, worst +0.592 ns
     - 1,431 cells (3,602 um2), worst +0.582 ns
   * - IR drop, VDD
     - 0.126%
     - 0.225%
   * - spares, farthest register
     - 142 groups, 94.5 um
     - 142 groups, 96.7 um

Coverage on F's RTL: 804 of 804 lines and 360 of 367 branches. Mutants:
27 of 30 caught (4 proved equivalent), control 19 of 20; survivors 7, 13,
23 and 104, the counterparts of A's 6, 12, 22 and 104. The half-select
check found alternating back-to-back reads in 11 of 12 bench runs (not in
latency). The crosstalk step flags one data net at 0.68 of the supply and
no clock, reset or tie net. Scan: 9 chains, 8,462 flops. The reset-domain
check passes on F's netlist with the one intended crossing.

The cell area is still 14,990 um2 over its goal and stays in
``signoff/pending``. The repeaters add 12 ``buf_8`` cells, about 0.2% of
the excess.

Not checked here
----------------

- The repeater reach of 500 um comes from this layout's slews on sign-off's
  parasitics. The flow has no check of its own that would see a long tap
  wire's resistance as sign-off extracts it.
- The insertion delay of 1.676 ns at slow is 0.009 ns over a quarter of
  F's own period. F keeps A's limit of 1.79 ns.
