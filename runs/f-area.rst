F area: three attempts at the cell-area goal
=============================================

F's first layout, run ``f-1`` (commit ``14df66a``), meets every limit and
goal of ``exseq_slice_f`` but one: its standard cells take 897,912 um2
against the goal of at most 880,000 um2, 17,912 um2 (2.0%) over. This
record gives the cause and three attempts, each built by ``make flow-f``
from the committed flow with its own build folder and one trial setting
(``F_TRIAL_SETTINGS``), at four threads, at commit ``640badc``, whose flow
is f-1's.

Cause
-----

The goal was set as B's 846,042 um2 plus F's own cells and about
14,000 um2 for spares and longer buses. By class, F's first layout against
A's release 1.4 layout (route-11, 845,349 um2)::

    class          F (f-1)     A (route-11)   F - A
    tie             10,966        8,920       +2,047   1,511 against 1,229 tie cells
    hold            16,068       15,823         +245
    clock tree      30,990       26,512       +4,478   17 memory taps, a taller die
    reset tree      14,704       11,883       +2,821
    scan flops     537,061      536,553         +508   the eight half-select registers
    spare           24,476       19,995       +4,482   142 groups against 116
    port buffers       855          853           +2
    other          262,792      224,811      +37,981
    total          897,912      845,349      +52,563

Of "other", synthesis accounts for about 12,500 um2: F's netlist has
621,739 um2 of standard cells against A's 608,742, mostly the 512 read
selects, which synthesis builds from a ``nor2b`` and an ``a21o`` (about
21.8 um2 a bit, against the plan's 18.1 um2 ``mux2``). The rest comes from
the timing-driven global placement, whose repairs added 64,282 um2 on F
against 48,185 um2 on A, and from the tree and hold repairs after it. The
plan counted 10,000 um2 for repeaters.

Two builds from the working tree between commits ``a7fe7fa`` and
``14df66a``, each with a changed copy of F's constraints that was not kept,
placed the cause:

- With ``clk_core`` at 7.143 ns instead of 6.667 ns, the cells came to
  895,138 um2 at global route, so the 150 MHz clock is not the cause.
- With the flow's transition limit at A's 1.2 ns instead of 0.8 ns, they
  came to 891,144 um2, so the 0.8 ns limit costs about 7,000 um2 and the
  larger die, its longer buses and the derivative's own cells the rest.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - setting and reason
     - result
   * - f-2
     - ``RECOVERY_SLEW_NS=0.68``. Power recovery bounds the transitions it
       causes at 0.52 ns, B's 0.8 ns less its ECO's 20% margin less 0.12 ns
       for the estimates. F needs no ECO, so its own bound is 0.8 less
       0.12 ns. At 0.52 ns recovery took back 1,827 of its steps for
       transition.
     - 895,873 um2 at sign-off (``--only timing,layout``), 2,039 um2 less,
       setup +0.298 ns, hold +0.062 ns, power 44.84 mW, but 7 pins over
       0.8 ns at slow, worst ``_45984_/B`` at 1.128 ns: cells sized down on
       long nets read far slower on extraction than on the placement
       estimates. Fails electrical.
   * - f-3
     - ``PLACEMENT_DENSITY=0.8``. The placer spreads cells to a density of
       0.6, and the nets it stretches need repeaters under 0.8 ns; a
       denser placement gives shorter nets.
     - 895,481 um2 at global route, 2,426 um2 less, but setup +0.21 ns and
       hold +0.03 ns on the flow's extraction, and the final stage's check
       of the resized cells stopped the flow: ``worst setup slack through
       them 0.258 ns at _32915_, kept 0.33 ns``.
   * - f-4
     - ``CHANNEL_UM=70``. A 70 um channel makes each stack 40 um shorter
       (2,060 x 2,510 um), so the far banks' buses and the write bus are
       shorter.
     - 899,690 um2 after the tree, 7,825 um2 more than f-1 at that stage,
       and power recovery stopped the flow at global route with 3 pins
       over its 0.52 ns bound (``u_window.gen_bank[4].u_bank.write_data_q[19]``).

Three more builds from the working tree between the same commits, with
settings that were not kept, gave no more: the router's price of area
against period at 0.5 instead of 1.2 (897,509 um2 at global route), tie
cells shared within 80 um instead of 50 um (898,444 um2 with 346 fewer tie
cells, and in a second build with other settings two clock, reset or tie
nets flagged by the crosstalk step), and a placement that keeps none of its
repairs (910,807 um2, since the repairs after it added them back and
more).

Outcome
-------

No attempt met 880,000 um2 while keeping the other limits, and the best
layout that meets them is f-1 at 897,912 um2. The goal stands in
``signoff/pending``, F is not signed off, and A, B, A1 and B1 are not
affected.
