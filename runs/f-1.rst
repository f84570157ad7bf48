F 1: derivative F's first layout at 150 MHz
===========================================

Run ``f-1`` is derivative F (``exseq_slice_f``) built by ``make flow-f``
and ``make views-f`` at commit ``14df66a`` and judged there by a whole
sign-off run with the kit's extra DRC rules, which recorded its figures in
``runs/signoff.csv``: 28 groups passed and the goals failed on the cell
area alone (the DRC group took 1,360 s with the extra rules). F's RTL is metal revision 1's with the window bank on
two 256x64 macros and a half-select register; its first mode is
``func_150`` (``clk_core`` 6.667 ns), and it carries the B stepping's
targets from the first layout. Every limit and goal is met but the cell
area, 897,912 um2 against 880,000 um2, for which see run record f-area;
with that goal in ``signoff/pending`` the verdict is OPEN, not PASS.
The same flow on a layout byte for byte equal, judged by sign-off's timing
and layout groups at commit ``a7fe7fa`` (run ``so_f1``), gave the same
figures.

The layout picture is ``runs/f-1.png``.

Outline and floorplan
---------------------

The channel is 80 um, derived in the specification from one bank's cells
(Derivative F, Outline). The die is 2,000 x 2,580 um (5,160,000 um2, goal
at most 5,300,000 um2), with the notch from x 1,200 um and y 1,419 um.
The floor on W from the column enable bank, its way and the east bank is
1,934.7 um and does not bind. The floorplan check on F measures 53.6%
starting utilization, the way at 350.72 um, and every bank's halves
facing one 80 um channel (``make check-floorplan-f``); it fails a floorplan
with one half flipped and one with two banks' halves traded
(``make check-floorplan-f-bad``).

Timing by kind
--------------

F's first layout was timed by kind before any budget was fixed, at slow in
``func_150`` on sign-off's parasitics (``make timing-by-kind`` with F's
constraints and period; launch and capture are the clock network delays,
data is the logic and wire after the launch pin)::

    kind                       paths  fail   worst  launch capture outside    data  check    unc   crpr derate
    SRAM input                  1273     0   3.626   1.833   0.959   0.000   1.626  0.368  0.250  0.078  0.138
    aligner stage                878     0   1.331   1.763   1.602   0.000   4.705  0.355  0.250  0.134  0.258
    bounded crossing or reset    181     0   5.489   0.000   0.000   0.000   0.805  0.206  0.000  0.000  0.038
    clock gating check            58     0   0.622   1.778   0.960   3.000   1.785  0.193  0.250  0.000  0.220
    column enable read            64     0   1.238   1.116   1.665   0.000   5.479  0.322  0.250  0.074  0.328
    formatter port               217     0   0.297   1.778   1.564   3.000   2.571  0.334  0.250  0.000  0.289
    one-cycle loop               237     0   0.848   1.771   1.539   0.000   5.041  0.348  0.250  0.052  0.353
    other register path        13686     0   0.381   1.764   1.624   0.000   5.571  0.403  0.250  0.078  0.357
    raster port                   68     0   0.656   1.778   1.585   4.200   1.044  0.324  0.250  0.000  0.218
    reset recovery              2577     0   2.500   1.818   1.595   0.000   3.536  0.236  0.250  0.078  0.261
    test and reset port           16     0   1.906   1.827   1.778  -2.000   4.462  0.000  0.250  0.000  0.119
    window read, bank 0           64     0   0.890   1.078   1.716   0.000   5.922  0.327  0.250  0.084  0.340
    window read, bank 1           64     0   0.888   0.983   1.608   0.000   5.903  0.324  0.250  0.073  0.339
    window read, bank 2           64     0   0.882   1.023   1.628   0.000   5.882  0.323  0.250  0.067  0.348
    window read, bank 3           64     0   0.868   1.011   1.657   0.000   5.921  0.327  0.250  0.052  0.365
    window read, bank 4           64     0   0.919   1.081   1.725   0.000   5.901  0.325  0.250  0.084  0.339
    window read, bank 5           64     0   0.857   1.029   1.607   0.000   5.891  0.324  0.250  0.078  0.337
    window read, bank 6           64     0   0.833   0.993   1.569   0.000   5.911  0.324  0.250  0.074  0.337
    window read, bank 7           64     0   0.707   1.192   1.633   0.000   5.909  0.321  0.250  0.078  0.346

Against release 1.4's A (route-11, at 7.143 ns) and the plan's expectation
for 6.667 ns (route-11 less 0.476 ns, with the faster macro and its select
for the window reads), worst slack by kind in ns:

.. list-table::
   :header-rows: 1

   * - kind
     - A, route-11, 7.143 ns
     - plan, 6.667 ns
     - F, f-1, 6.667 ns
   * - window read
     - +0.287 to +0.363
     - about +0.78
     - +0.707 to +0.919
   * - formatter port
     - +0.573
     - +0.10
     - +0.297
   * - other register path
     - +0.685
     - +0.21
     - +0.381
   * - clock gating check
     - +0.730
     - +0.25
     - +0.622
   * - raster port
     - +1.124
     - +0.65
     - +0.656
   * - one-cycle loop
     - +1.256
     - +0.78
     - +0.848
   * - aligner stage
     - +1.504
     - +1.03
     - +1.331
   * - column enable read
     - +1.599
     - +1.12
     - +1.238
   * - reset recovery
     - +3.477
     -
     - +2.500
   * - SRAM input
     - +3.990
     -
     - +3.626

No endpoint fails and every kind meets or beats the plan. The worst path
of F, +0.297 ns, is a formatter port: ``fmt_req_block[1]`` into the credit
counter ``u_row_generator.credits[3]``, the same kind and path as A's
worst formatter path, with 3.0 ns outside, 2.571 ns of logic and wire,
capture 1.564 ns after a launch reference of 1.778 ns, setup 0.334 ns,
uncertainty 0.25 ns and 0.289 ns of derate. Next come the raster writer's
write data to bank 7 (+0.381 ns, 5.571 ns of repeated wire across the
die) and the window read of bank 7 (+0.707 ns). The window reads gain
0.4 to 0.6 ns on A at a 0.476 ns shorter period: the 256x64 macro's read
and the select take 5.88 to 5.92 ns where A's took 6.79 to 6.82 ns. No RTL
change beyond the wrapper was needed, since no failing path remained.

Setup at typical and fast is +1.264 and +1.593 ns; ``shift`` has +2.565 ns
at slow. Hold with 60 ps of uncertainty is +0.321 / +0.160 / +0.064 ns at
slow, typical and fast, the worst at fast from ``scan_in[8]`` into the ring
reset synchronizer's scan input. The worst transition on a core net is
0.667 ns at slow (``rebuffer10027/A``, limit 0.8 ns).

Clock
-----

A trial tree on the first placement (the flow's own tree: the trunk to the
column enable bank's way, the builder below it, and the memory taps from
A's rule) had the builder's latency at 1.50 to 1.56 ns, within the
1.79 ns limit, so the plan kept A's tree for F's 17 taps. Routed, from the
project's clock report on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` mean insertion
     - skew, share of insertion
     - memory tap leads
   * - slow
     - 1.647 ns (limit 1.79 ns)
     - 0.134 ns, 8.1%
     - 0.588 to 0.800 ns, 36% to 49%
   * - typical
     - 1.026 ns
     - 0.072 ns, 7.0%
     - 0.365 to 0.487 ns, 36% to 47%
   * - fast
     - 0.672 ns
     - 0.070 ns, 10.4%
     - 0.236 to 0.322 ns, 35% to 48%

Sign-off's own figures are 1.693 ns of clock latency and 0.211 ns of skew
at slow, which count the memories and clock gates as well. The window
taps aim at 0.7 ns, as on A, and lead by 0.70 to 0.80 ns once routed; the
largest, bank 2's upper half, is 24 ps under half the insertion delay at
slow and 14 ps under it at fast. Bank 7's upper half leads least, 0.588 ns.
The clock rules cover 319 nets (76.6 mm) and the reset rules 538 nets
(51.0 mm) of routed wire.

Power, area and other figures
-----------------------------

- Power on the workload at typical at 6.667 ns: 44.99 mW (goal 46.0 mW):
  internal 33.13, switching 11.85 and leakage 0.015 mW; by group,
  sequential 19.07, macros 9.56, clock 9.35 and combinational 7.02 mW.
- Cell area by class: tie 10,966 um2 (1,511 cells), hold 16,068 (1,259
  cells, 1.79%), clock tree 30,990, reset tree 14,704, scan flops 537,061,
  spares 24,476 (142 groups, farthest register 94.5 um), port buffers 855,
  other 262,792; 897,912 um2 in 47,153 cells. The goal is 880,000 um2.
- Power recovery sized down 1,351 cells (3,295 um2) and kept 0.33 ns: the
  final stage's check reads +0.592 ns through them on the flow's
  extraction.
- Demand by region at global route (guide length as a share of tracks):
  Metal4 91% at the east channel mouth at y 841 to 921 um, 88% at the west
  mouth at y 1,299 to 1,379 um, 82% past the column enable bank and 54% at
  the inside corner; Metal2, Metal3 and Metal5 at most 63%. Router
  violations 0; the router left 7 gcell edges over their free tracks near
  (1,123, 893) um at global route, which detailed routing cleared.
- The crosstalk step flags no clock, reset or tie net; the longest tie net
  of the reset class is 97 um (limit 200 um). It flags five data nets at
  0.64 to 0.70: two ``mux2_1`` outputs of 143 and 65 um (``_10903_`` and
  ``_09805_``, beside clock leaf nets) and three ``buf_1`` nets of 175 to
  262 um (``net18309``, ``net18109``, ``net9481``).
- Static IR drop 0.126%. Scan: 9 chains, 8,457 flops, each flushed.
  Equivalence of F's placed netlist to F's RTL: proved (17 macros compared
  at their pins).

Not checked
-----------

- The window taps' lead margin to 50% of insertion is 24 ps at slow and
  14 ps at fast.
- Each trial and attempt was judged on the flow's extraction or on
  sign-off's timing and layout groups, not by a whole run.
- Timing with crosstalk, metal density, the SRAMs' insides and the chip's
  own IR feed are left to the chip, as for A.
