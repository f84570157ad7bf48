Route 8: spare cells and planned reset trees in the base layout
===============================================================

Runs ``route-8`` (A), ``eco-b-3`` (B), ``metal-a1-1`` (A1) and
``metal-b1-1`` (B1) were built from commit ``37708ad`` and judged by whole
sign-off runs with the kit's extra DRC rules, which also recorded their
figures in ``runs/signoff.csv``. All four ended in SIGNOFF PASS.

Spare cells
-----------

The flow now inserts 116 spare groups after the scan swap and before global
placement (specification, Spare cells). 88 stand on the lattice and 28 more
cover what it leaves out of reach beside the memories and in the bank
channels. They hold 1,740 cells and 19,995 um2, 2.26% of the A layout's
standard-cell area. The floorplan check on each final layout finds every one
of the 8,441 registers within 100 um of a group, the farthest at 94.0 um
(``u_window.gen_bank[2].u_bank.capture_data[32]``)::

    SPARE 116 groups (88 on the lattice), 1740 cells, 19995 um2, 25866 row samples
    spare groups 116, registers 8441, farthest 94.0 um (u_window.gen_bank[2].u_bank.capture_data[32]$_DFF_P_)
    CHECK timing setup: 116 unclocked spare registers passed over
    REPORT eco spare cells untouched: 1740

The first trial placed 1,230 cells off the site grid, because the candidate
step of 15 um is not a whole number of 0.48 um sites, and another put a
group where a bank register's row split hid a gap between two row segments.
Both were fixed in the candidate search before route-8.

Reset trees
-----------

The synchronized resets now reach their registers through planned trees
built right after the first global placement and held against later
repairs. Before, the core reset passed through up to 22 repair buffers in
series. From the reset report at slow (release 1.0 layout of run clean-2
against route-8, both with their extracted parasitics):

.. list-table::
   :header-rows: 1

   * - core reset, 2,394 registers
     - release 1.0
     - route-8
   * - buffers
     - 501
     - 376
   * - longest chain
     - 22
     - 7
   * - release at RESET_B, min to max
     - 3.067 to 7.034 ns
     - 3.685 to 4.279 ns
   * - spread
     - 3.967 ns
     - 0.593 ns
   * - worst transition
     - 0.460 ns
     - 0.276 ns
   * - recovery slack
     - +2.587 ns
     - +5.523 ns
   * - removal slack, slow / fast
     - +1.156 / +0.409 ns
     - +1.555 / +0.584 ns

The ring reset (428 registers) went from 84 buffers, 7 deep, with a spread
of 0.959 ns, to 65 buffers, 4 deep, with 0.120 ns, and the two handshake
resets behind their ands went from 9 and 4 deep to 4.

The first whole runs on these trees failed the parasitics check on 499 nets,
the trees' own nets, because each buffer and its output net had the same
name and the parasitics' name map took one for the other. The buffers are now
named ``*_buffer_*`` and the nets ``*_tree_*``.

The router's repair warns that switching neighbours could move 7 of the held
tree nets by up to 0.73 of the supply (worst ``core_reset_tree_L5_2``; the
warning is among the tools' log excerpts), an estimate that no sign-off check
reads. Three
ways to clear it were tried at global route and none went in:

- freeing the trees to the repair cleared the warning, but the repair cut
  272 of the 499 tree buffers to ``buf_1`` and added 323 fanout buffers, and
  recovery fell from 4.26 to 3.46 ns;
- a repeater for loads more than 250 um from their driver (44 repeaters)
  left 11 nets flagged, worst 0.78;
- a routing rule of double spacing, and of triple spacing at double width,
  left 5 nets at 0.68 and 4 nets at 0.65, the latter with overflow left
  to the incremental router.

The held trees stand, and the integration notes ask the chip's crosstalk
analysis to cover them.

Before and after
----------------

Release 1.0 is run clean-2 (commit ``6e346e0``); release 1.1 are the whole
runs above. Slack is the functional mode's.

.. list-table::
   :header-rows: 1

   * - figure
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - setup slack at slow / typical / fast
     - +1.566 / +3.044 / +3.386 ns
     - +1.607 / +2.995 / +3.359 ns
     - +1.571 / +3.043 / +3.385 ns
     - +1.607 / +2.996 / +3.359 ns
   * - hold slack at slow / typical / fast
     - +0.178 / +0.114 / +0.071 ns
     - +0.220 / +0.136 / +0.078 ns
     - +0.240 / +0.140 / +0.071 ns
     - +0.276 / +0.145 / +0.069 ns
   * - worst transition on core nets
     - 0.921 ns
     - 0.954 ns
     - 0.750 ns
     - 0.664 ns
   * - hold cells, share of cell area
     - 720, 1.31%
     - 761, 1.33%
     - 834, 1.41%
     - 875, 1.42%
   * - standard-cell area
     - 862,279 um2
     - 883,446 um2
     - 863,624 um2
     - 884,814 um2
   * - power on the workload
     - 54.23 mW
     - 54.71 mW
     - 54.26 mW
     - 54.74 mW
   * - static IR drop
     - 0.065%
     - 0.059%
     - 0.065%
     - 0.059%
   * - cells moved by the B ECO
     -
     -
     - 20 (0.045%)
     - 7 (0.015%)

B's hold slack is with its 60 ps of hold uncertainty. The cell area grew by
the spares (19,995 um2) and the reset trees' larger buffers. B's ECO added
173 cells and resized 41, against 159 and 85 before.

Times
-----

The whole runs went side by side at three threads each. DRC with the extra
rules took 3,205 s (A), 3,107 s (B), 3,211 s (A1) and 3,148 s (B1), and each
run about 67 minutes in all.

Not checked
-----------

Density, the SRAMs' insides and crosstalk, as listed in the integration
notes.
