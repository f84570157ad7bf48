Route 11: the 140 MHz grade
===========================

Runs ``route-11`` (A) and ``eco-b-6`` (B) were built by ``make`` from the
flow of commit ``8b39db7`` and judged at commit ``56273d3``, and runs
``metal-a1-4`` (A1) and ``metal-b1-4`` (B1) were built on them by metal
revision 1's ECO of commit ``3cb560d`` and judged there, each by a whole
sign-off run with the kit's extra DRC rules, which recorded its figures in
``runs/signoff.csv``. No layout script changed after those commits. Each configuration now has
two functional modes, ``func_140`` (7.143 ns) first and ``func``
(8.474 ns), on the same layout. Release 1.3 is run ``clean-5`` (commit
``2098c69``), whose layouts give the "before" below. The RTL, outline,
memories, pins, grid, spares and scan are those of release 1.3, and the
locked bench and its cases pass unchanged on the RTL and the netlists, now
with the core clock at 7.143 ns.

Before: release 1.3 at 7.143 ns
-------------------------------

The released A and B layouts of clean-5 were timed at 7.143 ns from their
sign-off parasitics, with the new constraints and no other change (sign-off
``--only timing,layout`` and ``make timing-by-kind``). Setup at slow fails
by 0.194 ns on A and 0.192 ns on B, at 27 and 26 of 17,638 endpoints. Every
failing endpoint but one is a formatter port path, and the worst is the
path that took release 1.3 from release 1.2's +1.538 ns to +1.137 ns at
8.474 ns: ``fmt_ready`` through the FIFO's pop logic to
``u_output_fifo.fmt_data[17]``. Its logic after the port takes 3.532 ns,
against 2.965 ns for the same path on release 1.2 (+1.731 ns there), a
chain of ``nor3_1``, ``nand3_1`` and ``buf_1`` cells with 0.42 to 0.51 ns
edges built at 8.474 ns, where it met with room. Release 1.2's worst path,
the window read of bank 4, stood at +1.538 ns; in release 1.3 the raster
writer's bad-flag lookup (+1.327 ns) and the window read of bank 0
(+1.355 ns) came next.

A (clean-5) by kind at slow, worst path of each kind, in ns (launch and
capture are the clock network delays, data is the logic and wire after
the launch pin, other columns as named)::

    kind                       ends fail   worst  launch capture outside   data  check   unc  crpr derate
    SRAM input                   681    0   4.543   1.808   1.284   0.000  1.395  0.477 0.250 0.045  0.175
    aligner stage                877    0   0.759   2.030   1.587   0.000  5.413  0.323 0.250 0.045  0.392
    bounded crossing or reset    181    0   6.009   0.000   0.000   0.000  0.791  0.200 0.000 0.000  0.038
    clock gating check            58    0   0.623   1.799   0.818   3.000  2.144  0.145 0.250 0.000  0.231
    column enable read            64    0   1.772   1.122   1.736   0.000  5.459  0.322 0.250 0.045  0.359
    formatter port               211   26  -0.194   1.799   1.570   3.000  3.532  0.325 0.250 0.000  0.337
    one-cycle loop               238    0   0.360   1.738   1.556   0.000  6.099  0.357 0.250 0.104  0.351
    other register path        13676    1  -0.004   1.741   1.550   0.000  6.435  0.317 0.250 0.045  0.425
    raster port                   68    0   1.007   1.799   1.577   4.200  1.131  0.333 0.250 0.000  0.223
    reset recovery              2577    0   2.965   1.761   1.579   0.000  3.583  0.240 0.250 0.077  0.260
    test and reset port           16    0   2.077   1.992   1.799  -2.000  4.622  0.000 0.250 0.000  0.134
    window read, bank 0           64    0   0.024   1.419   1.618   0.000  6.792  0.321 0.250 0.045  0.431
    window read, bank 1           64    0   0.253   1.175   1.600   0.000  6.788  0.322 0.250 0.045  0.418
    window read, bank 2           64    0   0.288   1.207   1.624   0.000  6.784  0.321 0.250 0.083  0.383
    window read, bank 3           64    0   0.366   1.175   1.684   0.000  6.790  0.323 0.250 0.077  0.391
    window read, bank 4           64    0   0.269   1.374   1.792   0.000  6.796  0.320 0.250 0.073  0.410
    window read, bank 5           64    0   0.341   1.142   1.623   0.000  6.788  0.323 0.250 0.077  0.386
    window read, bank 6           64    0   0.196   1.452   1.788   0.000  6.786  0.321 0.250 0.073  0.413
    window read, bank 7           64    0   0.362   1.141   1.643   0.000  6.789  0.322 0.250 0.077  0.387

B (clean-5) is within 0.02 ns of A in every kind but the aligner stages
(+0.816 ns, where the B ECO resized cells); its formatter port kind fails
at 26 endpoints by -0.192 ns and its other register paths pass at
+0.001 ns.

The window reads of release 1.3 stood at +0.024 to +0.366 ns, their taps
leading by 0.435 to 0.669 ns, and they were the next kind to fail. The
one-cycle loop (+0.360 ns) and the aligner stages (+0.759 ns) passed.

What changed
------------

- Constraints: ``func_140`` and ``func`` read ``constraints/func.sdc`` with
  the period as a variable (7.143 ns where none is set, so synthesis and
  the flow close to the faster grade); crossing and reset bounds 7.0 ns in
  every mode; the bench's core period 7.143 ns.
- Clock tree: the builder is given buffers and inverters. Left to choose at
  7.143 ns it kept to buffers, and the mean insertion delay at slow came to
  1.87 ns in the first trial, over a quarter of the period.
- Memory taps: each tap sits beside the driver of the tree net it taps and
  drives the long wire itself, as a ``buf_8`` or ``buf_16`` chosen by trial;
  a tree net takes at most three taps; the trunk and the taps' own nets are
  not tapped. The window banks aim at 0.7 ns of lead, the column enable
  bank at 0.55 ns.
- Reset trees: the gates that drive the distribution nets are held beside
  their roots through the second placement.
- Power recovery keeps 0.36 ns of setup slack (5% of 7.143 ns), and a step
  of the final stage checks every resized cell on the extracted parasitics.
- Metal revision 1: nets that only gain a spare's input keep their wires.
  Routed anew, a counter bit's net moved a via of a held clock leaf net
  beside its register by 0.42 um, and the held-wire comparison stopped the
  A1 build; marking the held nets and routing them first did not prevent
  it and was taken out again.
- Hand-off views carry the constraints of both functional modes.

The RTL did not change: after the flow's changes no failing path was left
whose cause was logic depth.

Trials
------

Each trial ran the flow from global placement to the final layout at four
threads, judged on the flow's own extraction and the clock report. They
came from the working tree between commits ``f347ff3`` and ``8b39db7``.

.. list-table::
   :header-rows: 1

   * - trial
     - change against the one before
     - result on the flow's extraction at slow (fast skew from the clock
       report)
   * - 1
     - the constraints at 7.143 ns alone
     - setup +0.24 ns (window read of bank 2, lead 0.486 ns), but the mean
       insertion delay 1.871 ns, over 1.79 ns: the builder kept to buffers,
       10 to 12 levels deep
   * - 2
     - buffers and inverters named to the builder; the window banks' taps
       aiming at 0.7 ns
     - insertion 1.713 ns, skew 11.5% / 13.7%, leads 0.65 to 0.72 ns,
       setup +0.38 ns, hold at fast +0.01 ns
   * - 3
     - recovery kept to 0.36 ns
     - the crosstalk step stopped the flow on the core reset's distribution
       net, 0.66 of the supply: its bypass mux (``mux2_2``) had slid 290 um
       from the root in the second placement
   * - 4
     - bypass muxes and reset ands held beside their roots
     - on this placement five taps took the trunk's last net, whose buffer slowed every
       register by 0.12 ns: insertion 1.791 ns, one lead 0.979 ns, over
       50% of the insertion delay
   * - 5
     - trunk nets not tapped
     - leads 0.59 to 0.63 ns, insertion 1.619 ns, skew 14.7% at slow and
       15.8% at fast, over the limit
   * - 6
     - taps from the tree's first, inverting level, by an inverter
     - leads 0.79 to 1.02 ns, skew 17.2% at fast: five taps placed at their
       memories on one upper net made half the registers late
   * - 7
     - each tap beside its tree net's driver, driving its memory's wire
     - skew 7.2% / 9.7%, insertion 1.597 ns, but leads 0.88 to 0.91 ns,
       over 50%: the first level leads too far once routed
   * - 8
     - the window banks' aim lowered to 0.52 ns on the estimates, which
       the trials met with buffer taps on the second level
     - leads 0.54 to 0.63 ns, skew 7.8% / 11.4%, setup +0.21 ns
   * - 9
     - the aim back at 0.7 ns with a credit for the tap's wire length,
       taken from trial 7's numbers
     - leads 0.40 to 0.63 ns: the credit came from the inverting taps and
       does not hold for buffer taps; taken back
   * - 10
     - buffer taps only, on nets of the clock's polarity, ``buf_8`` or
       ``buf_16`` by trial
     - leads 0.60 to 0.66 ns, setup +0.31 ns, skew 10.8% / 13.5% with four
       taps on one net
   * - 11
     - the window banks' gates moved to earlier tree nets
     - skew 19.3% at slow and a clock net flagged by the estimate; taken
       back
   * - 12
     - at most two taps a tree net
     - skew 8.1% / 10.0%, but the last memories found only far nets: leads
       down to 0.415 ns, setup +0.12 ns
   * - 13
     - at most three taps a tree net
     - skew 7.3% / 10.6%, insertion 1.582 ns, leads 0.555 to 0.657 ns,
       setup +0.24 ns, hold at fast +0.09 ns: the layout signed off here


After
-----

A (route-11) by kind at slow in ``func_140``, on sign-off's parasitics::

    kind                       ends fail   worst  launch capture outside   data  check   unc  crpr derate
    SRAM input                   681    0   3.990   1.816   1.033   0.000  1.793  0.392 0.250 0.064  0.162
    aligner stage                878    0   1.504   1.700   1.545   0.000  4.996  0.364 0.250 0.125  0.275
    bounded crossing or reset    181    0   5.957   0.000   0.000   0.000  0.838  0.206 0.000 0.000  0.040
    clock gating check            58    0   0.730   1.707   0.823   3.000  2.082  0.196 0.250 0.000  0.224
    column enable read            64    0   1.599   1.095   1.565   0.000  5.487  0.323 0.250 0.046  0.350
    formatter port               217    0   0.573   1.707   1.599   3.000  2.880  0.331 0.250 0.000  0.303
    one-cycle loop               238    0   1.256   1.694   1.563   0.000  5.233  0.338 0.250 0.064  0.348
    other register path        13669    0   0.685   1.761   1.577   0.000  5.840  0.331 0.250 0.147  0.297
    raster port                   68    0   1.124   1.707   1.514   4.200  1.053  0.322 0.250 0.000  0.211
    reset recovery              2577    0   3.477   1.670   1.495   0.000  3.078  0.227 0.250 0.064  0.240
    test and reset port           16    0   2.490   1.712   1.707  -2.000  4.399  0.000 0.250 0.000  0.115
    window read, bank 0           64    0   0.305   1.069   1.519   0.000  6.798  0.321 0.250 0.082  0.372
    window read, bank 1           64    0   0.345   1.063   1.546   0.000  6.792  0.321 0.250 0.082  0.374
    window read, bank 2           64    0   0.358   1.114   1.629   0.000  6.810  0.323 0.250 0.083  0.380
    window read, bank 3           64    0   0.363   1.049   1.543   0.000  6.785  0.321 0.250 0.082  0.373
    window read, bank 4           64    0   0.320   1.087   1.549   0.000  6.796  0.322 0.250 0.083  0.374
    window read, bank 5           64    0   0.308   1.142   1.634   0.000  6.816  0.326 0.250 0.064  0.401
    window read, bank 6           64    0   0.314   1.083   1.531   0.000  6.789  0.322 0.250 0.083  0.372
    window read, bank 7           64    0   0.287   1.150   1.622   0.000  6.820  0.322 0.250 0.064  0.401

No endpoint fails. The window reads are the closest kind, at +0.287 to
+0.363 ns with leads of 0.555 to 0.657 ns, and their worst, bank 7, is the
worst path of A in both modes (+1.618 ns in ``func``). The formatter ports
gain 0.77 ns over release 1.3, because the repairs size the pop logic for
7.143 ns: the ``fmt_ready`` path to the FIFO output register is no longer
the worst of its kind, which is ``fmt_req_block[1]`` into the credit
counters at +0.573 ns. The worst gating check, ``fmt_req_block[2]`` into
the ring's active gate, has +0.730 ns with the gate's clock pin 0.82 ns
into the tree; the FIFO output register's gate on the live ``fmt_ready``,
its clock pin 0.99 ns into the tree, has +2.057 ns. The one-cycle loop (+1.256 ns) and the aligner
stages (+1.504 ns) close by placement and sizing. B (eco-b-6) is within
0.023 ns of A in every kind. Both grades have the same worst path on
every configuration, since every budget keeps its nanoseconds and only the
period moves.

The crosstalk step flags no clock, reset or tie net on A, B, A1 or B1.
On A it flags three data nets at 0.66 to 0.70, each driven by a
``buf_1`` over 177 to 348 um (``net18408``, ``net15224``, ``net18440``);
data nets are not in its stopping classes. The longest tie net of the
reset class is 127 um of routed wire (``tie_high_0506``) against the step's 200 um.

Two nets that release 1.3's record left unnamed:

- A's worst transition in release 1.3, 1.111 ns at ``load_slew20233/A``,
  sat on ``net18435``, driven by the repair inverter ``rebuffer18444``
  (``inv_1``) into 0.174 pF, on the raster writer's write data from
  ``u_raster_writer.count[0]`` to ``u_window.gen_bank[5].u_bank.write_data_q[39]``
  across the die, which had +0.614 ns of setup at 7.143 ns. In release
  1.4 the worst is 1.016 ns at ``rebuffer10041/A`` on ``net10034``
  (``inv_2`` into 0.296 pF), the same kind of path to bank 0's
  ``write_data_q[21]`` with +2.035 ns.
- ``net7454``, which the estimate put at 0.69 on release 1.3's A, runs
  from the repair buffer ``rebuffer7454`` (``buf_1``) after the bypass mux
  of the ring reset's core synchronizer into the and that makes the core's
  handshake reset (``_29710_``, pin B), 230 um. It is ahead of the and,
  so the estimate's reset class, which ends at the first cell that is not
  a buffer, leaves it out. Its path is a recovery check into the ring's
  staging registers, with +4.719 ns at 7.143 ns on that layout.

The bench runs at 7.143 ns and gives 3,072 cycles a frame and 8 cycles
from request to first word, as before; the workload takes 15,402 core
cycles against 15,396 at 8.474 ns, because the ring runs at the same
50 ns against a faster core.

Before and after
----------------

Slack is at slow / typical / fast in each mode; B's hold slack is with
its 60 ps of hold uncertainty. Power is sign-off's, on the workload at
typical; at 118 MHz it is the project's own figure (``make power-118``,
sign-off's power step with the workload at 8.474 ns), and release 1.3's
figure at 140 MHz is sign-off's power step on clean-5's A in ``func_140``.
Clock figures come from the project's clock report, without derating.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (clean-5)
     - release 1.4 (route-11, eco-b-6)
   * - setup in ``func_140``, A
     - -0.194 / +1.379 / +2.043 ns
     - +0.287 / +1.732 / +2.063 ns
   * - setup in ``func``, A
     - +1.137 / +2.710 / +3.374 ns
     - +1.618 / +3.063 / +3.394 ns
   * - worst setup path at slow, A, both modes
     - ``fmt_ready`` to ``u_output_fifo.fmt_data[17]``: launch 1.799
       (mean arrival) + 3.000 outside + 3.532 logic, capture 1.570, setup
       0.325, uncertainty 0.250, derate 0.337 of it
     - ``u_window.gen_bank[7]`` SRAM ``A_DOUT[27]`` to its capture
       register: launch 1.150, SRAM and wire 6.820, capture 1.622, setup
       0.322, uncertainty 0.250, reconvergence credit 0.064, derate 0.401
       of it
   * - setup in ``func_140`` / ``func`` at slow, B
     - -0.192 / +1.139 ns
     - +0.284 / +1.615 ns
   * - hold, A (both functional modes alike)
     - +0.202 / +0.146 / +0.051 ns
     - +0.327 / +0.154 / +0.066 ns
   * - hold, B
     - +0.290 / +0.132 / +0.035 ns
     - +0.307 / +0.135 / +0.046 ns
   * - memory tap lead at slow, window banks / column enable bank
     - 0.435 to 0.667 / 0.669 ns
     - 0.555 to 0.657 / 0.585 ns
   * - ``clk_core`` mean insertion delay, A (limit 1.79 ns at slow)
     - 1.670 / 1.028 / 0.663 ns
     - 1.582 / 0.981 / 0.639 ns
   * - ``clk_core`` skew, A, and its share of insertion (limit 15%)
     - 0.229 / 0.136 / 0.096 ns, 13.7% / 13.2% / 14.5%
     - 0.115 / 0.087 / 0.068 ns, 7.3% / 8.9% / 10.6%
   * - ``clk_core`` skew and insertion at slow, B
     - 0.226, 1.670 ns
     - 0.112, 1.581 ns
   * - worst transition, A (limit 1.2 ns) / B (limit 0.8 ns)
     - 1.111 / 0.760 ns
     - 1.016 / 0.740 ns
   * - power at 140 MHz, A / B
     - 39.77 mW (A)
     - 40.36 / 40.37 mW
   * - clock / sequential / combinational / macro at 140 MHz, A
     - 6.81 / 17.99 / 5.43 / 9.54 mW
     - 7.39 / 17.98 / 5.45 / 9.54 mW
   * - power at 118 MHz, A
     - 33.63 mW (sign-off's, then signed off)
     - 34.13 mW (project's figure)
   * - clock / sequential / combinational / macro at 118 MHz, A
     - 5.77 / 15.23 / 4.58 / 8.05 mW
     - 6.26 / 15.22 / 4.60 / 8.05 mW
   * - cell area, A / B (goal 850,000 um2)
     - 844,930 / 845,997 um2
     - 845,349 / 846,042 um2
   * - by class, A: tie / hold / clock tree / reset tree / scan flops /
       spares / port buffers / other
     - 8,905 / 19,980 / 23,540 / 12,011 / 536,545 / 19,995 / not
       counted apart / 223,953 um2
     - 8,920 / 15,823 / 26,512 / 11,883 / 536,553 / 19,995 / 853 /
       224,811 um2
   * - hold cells, A / B (limit 8%)
     - 1,377, 2.36% / 1,415, 2.40%
     - 1,038, 1.87% / 1,038, 1.87%
   * - power recovery, A
     - 247 cells, 744 um2, bound 1.0 ns at 8.474 ns
     - 380 cells, 1,158 um2, bound 0.36 ns at 7.143 ns; the worst
       resized cell +0.640 ns on extraction
   * - B ECO cells added / resized / moved
     - 111 / 78 / 14 (0.034%)
     - 66 / 47 / 13 (0.031%)
   * - ruled nets and routed wire (ruled-list check)
     - 262 clock, 61.4 mm; 154 reset, 43.3 mm
     - 260 clock, 64.0 mm; 300 reset, 41.4 mm
   * - global-route demand, highest share of a layer's tracks at a channel
       mouth / the inside corner / past the column enable bank
     - 74% / 65% / 56% (Metal4)
     - 83% / 30% / 69% (Metal4)
   * - gcells over the adjusted capacity: past the column enable bank /
       elsewhere
     - 7 / 14
     - 31 / 26
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static IR drop, A
     - 0.052% at 33.6 mW
     - 0.087% at 40.4 mW
   * - clock, reset or tie nets flagged by the estimate
     - none
     - none
   * - A1 and B1: nets rerouted, held nets changed, cells changed
     - 32, 0 of 3,587, 0
     - 32, 0 of 3,806 (1,228 of them tie nets), 0
   * - spare path of metal revision 1 at slow in ``func_140``, A1
     - not timed at 7.143 ns
     - +2.00 ns through ``blanked_words_full``

Cell area stays 3,958 um2 under the goal on B and 4,651 um2 on A, inside
the plan's 848,900 um2 for A; the B ECO added 693 um2 (1,067 um2 in
release 1.3). The larger taps and their wires cost 2,972 um2 of clock tree
cells and 0.57 mW of clock power at 140 MHz, and the leads, now higher on
the slowest banks, took 339 hold cells off. Power at 140 MHz is 5.6 mW
under the 46.0 mW goal. The workload's energy is the same in both grades,
4.44 uJ at 140 MHz and 4.45 uJ at 118 MHz.


Sign-off
--------

Each whole run judged every level, the kit's extra DRC rules included, in
both functional modes and the shift mode, and wrote its figures to
``runs/signoff.csv``. A and B ran side by side with A1 and B1 at three
threads each from 18:42 to 19:45 UTC; DRC with the extra rules took 3,134
and 3,177 s of that. That A1 run was killed (exit 137) at 19:19 after its
bench and macro checks had passed, and that B1 run passed, but both were
then rebuilt at ``3cb560d`` and judged again side by side at six threads
each from 19:56 to 20:29 UTC. Mutants: 27 of 30 caught over all modules
(90%) and 19 of 20 in control logic (95%) on each. A1 and B1 have A's
and B's figures to within a picosecond (setup at slow +0.287 and +0.284 ns
in ``func_140``, +1.618 and +1.615 ns in ``func``, hold at fast +0.066 and
+0.046 ns), and their frozen check found no change to the base layers,
ports, pins, pin order, outline, clock tree or TopMetal1 and its vias.

A (route-11)::

    PASS  slack        60 of 60 items passed, 730 s
    PASS  drc          3 of 3 items passed, 3177 s
    PASS  mutants      2 of 2 items passed, 3703 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS exseq_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

B (eco-b-6)::

    PASS  frozen       8 of 8 items passed, 675 s
    PASS  slack        60 of 60 items passed, 1640 s
    PASS  drc          3 of 3 items passed, 3134 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS exseq_slice_b: 30 passed; not applicable: rebuilt, levels, faults, record

A1 (metal-a1-4)::

    PASS  slack        60 of 60 items passed, 284 s
    PASS  frozen       8 of 8 items passed, 317 s
    PASS  drc          3 of 3 items passed, 1944 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS exseq_slice_a1: 30 passed; not applicable: rebuilt, levels, faults, record

B1 (metal-b1-4)::

    PASS  slack        60 of 60 items passed, 269 s
    PASS  frozen       8 of 8 items passed, 312 s
    PASS  drc          3 of 3 items passed, 1942 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS exseq_slice_b1: 30 passed; not applicable: rebuilt, levels, faults, record

The flow from global placement to the final A layout takes about a minute
and a half at four threads, the B and metal ECOs with their estimates about
a minute each, and the same at eight threads gives the same layout, byte
for byte (``9_final.def`` of a fresh clone at eight threads against the
working build at four).

Coverage, mutants and starting utilization
------------------------------------------

The function groups gave the same counts on A and B (the frozen RTL) and
on A1 and B1 (the patched copy). From A's report::

    lines     100 % (at least 90), 775 of 775 covered
    branches  98.023 % (at least 90), 347 of 354 covered
    all       90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The seven uncovered branches are the false arms at
``exseq_output_fifo.v`` lines 39, 59 and 115, the false arms at
``exseq_raster_writer.v`` lines 226, 242 and 243, and the true arm at
``exseq_reset_sync.v`` line 23. The survivors are mutants 5
(``u_aligner.select_valid`` never reset), 10 (the status request
synchronizer's first stage never reset), 22 (``u_row_generator.row``
never reset) and 97 (``status_request`` held one cycle longer).

As shares of the 1.582 ns mean insertion delay at slow, the window banks'
leads of 0.555 to 0.657 ns are 35% to 42%.

The floorplan check on this layout's ``1_floorplan.def`` reads 51.9% of
the L (1,860,308 of 3,584,828 um2). The 52.0% of run place-1 was measured
on the first synthesis. These lines were read from the saved reports and
layout of this run after release 1.5, so they add no run.

The build's final DEF has the hash that this run's report lists. The
picture ``runs/route-11.png`` was rendered again from it at the same time (``make build/flow/9_final.png``, script
``flow/picture.tcl``). The copy committed with release 1.4 had been left
over from a release 1.3 build and showed that layout, not this one.


Not checked, and weaknesses
---------------------------

- The window banks' leads are 0.555 to 0.657 ns at slow, under the 0.7 ns
  aim. The earliest tree nets of the clock's polarity lead the registers
  by about 0.6 ns once routed, and taps on the first, inverting level led
  by 0.88 ns and more, over 50% of the insertion delay (trials 6 and 7). The
  window read keeps +0.287 ns at slow.
- The aim is set on placement estimates, which read the taps' long wires
  differently for buffer and inverter taps; one credit for wire length
  made it worse (trial 9). The leads are judged after routing, by the
  clock report.
- The gated branches are balanced by the tree builder alone. Moving the
  window banks' gates to earlier nets made skew worse (trial 11), and
  skew at fast is 10.6% of the insertion delay with nothing done to the
  branches themselves; the lower skew comes from keeping the taps' wires
  off the tree's upper nets.
- Demand at the west channel mouth at y 1,057 to 1,157 um rose to 83% of
  Metal4's tracks, and 31 gcells past the column enable bank are over the
  adjusted capacity, against 7, where the taps' wires now run. Every one
  had free tracks, and detailed routing ended with no violation.
- The reset trees came out with 768 buffers for the core reset (576
  before) and 300 ruled nets (154), because the plan follows each
  placement; the reset rule's wire fell from 43.3 to 41.4 mm.
- The trials were judged on the flow's own extraction and the clock
  report; only the last layout had sign-off's. Thirteen trials were run,
  each with a named cause; the changes of trials 9 and 11 made things
  worse and were taken back, and trial 12's was replaced by trial 13's.
- Hold at fast is +0.066 ns on A and +0.046 ns on B (60 ps uncertainty),
  the tightest at the window banks' data pins, where the flow's
  global-route estimates read 0.09 ns better than the extraction.
- Power at 118 MHz is the project's own figure; only the 140 MHz grade's
  power is signed off, on the workload at typical. Power recovery's bound
  is checked on the flow's extraction, not on sign-off's.
- Mutants 5, 10 and 22 (registers never reset, flushed before use) and 97
  (the status request held one cycle longer) still survive on all four.
- Density, the SRAMs' insides, the IR drop from the chip's feed points and
  a timing analysis with crosstalk are left to the chip, as the
  integration notes list.
