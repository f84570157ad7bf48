Routes 4 to 7: the F2 netlist through sign-off
==============================================

Runs ``route-4`` to ``route-7`` took the RTL with the bad-flag lookup and the
output FIFO's read index held in range (design review F2) through the whole
flow and sign-off, with the B stepping's ECO on each routed A database. The
RTL change moved the synthesis from 30,324 to 29,965 cells and gave a new
placement, and each of the first three layouts failed one sign-off item that
route-3 had passed by chance. Each fix went into the flow at its cause, and
the flow was run again from the stage that changed.

Route 4: a port net with logic on it
------------------------------------

The electrical check failed on ``port_buffers``::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: fmt_req_block[0], fmt_req_block[1]

At global placement each of the two ports drove one buffer. Setup repair after
the clock tree then moved two gates of the request decoder onto the port nets
themselves. The flow now marks every port net but the two clock ports
do-not-touch as soon as the port buffers stand (``hold_port_nets`` in
``flow/setup.tcl``). In the final layout each of the 182 port nets meets one
buffer or delay cell. Flow report: setup +1.29 ns before, +1.60 ns after.

Route 5: a Metal4 patch beside the notch
----------------------------------------

The routing check failed on one spacing::

    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/Metal4: 1 ... fmt_last and obstruction ... at 1433.280 1033.910 um

A minimum-area patch of ``fmt_last`` on Metal4 ended at y = 1,033.82 um, 0.18 um
below the notch's south edge. The check measured it against the outline,
while the router's Metal4 obstruction stood one spacing (0.21 um) inside the
notch, where the formatter pins need it on their own layers. The notch
obstructions now step inside only at the edge that holds pins of that layer
(Metal2 on the south edge, Metal3 on the west edge). On Metal4 and Metal5
they lie on the outline, so the router keeps wires a spacing away.

Route 6: a constant net with slew
---------------------------------

The electrical check failed at slow in both modes::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 6 pins over; worst rebuffer991/A 1.223 ns (at most 1.2), u_row_generator.issue_offset[0]$_DFF_P_/RESET_B 1.214 ns (at most 1.2)

All six pins hang on one tie net. Synthesis gives one tie cell for the 5,848
reset pins of registers without a reset, and the timing-driven global
placement buffered that constant net into a tree of weak cells (``buf_1``
and ``inv_1`` behind ``inv_8``). The flow's timer puts no slew on a constant
net, so no repair saw it, while sign-off's check measures it. The B
stepping's ECO had met the same tree on route-2 and sized it up. The flow now
gives each tie pin a tie cell of its own before the first placement
(``repair_tie_fanout`` with a 1 um gap, so later repairs don't merge them):
5,847 high and 1,285 low. No buffer or inverter in the final netlist is driven
from a tie cell.

Route 7
-------

Route 7 is the layout with all three fixes. Its whole sign-off passed, with
the kit's extra DRC rules, and wrote the figures that the record check
compares later runs with (``runs/signoff.csv``)::

    PASS  electrical   19 of 19 items passed, 203 s
    PASS  slack        39 of 39 items passed, 209 s
    PASS  routing      6 of 6 items passed, 521 s
    PASS  lvs          11 of 11 items passed, 855 s
    PASS  drc          3 of 3 items passed, 2346 s
    SIGNOFF PASS exseq_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The B stepping's ECO on it (run ``eco-b-2``) changed 159 cells added and 85
resized, and moved 20 of 44,817 (0.045%). Its sign-off under its own
configuration passed too::

    PASS  frozen       8 of 8 items passed
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS exseq_slice_b: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route-3
     - route-7
     - eco-b-2 (B)
   * - cells after synthesis
     - 30,324
     - 29,956
     - 29,956
   * - cell area (um2)
     - 831,681
     - 862,279
     - 863,624
   * - setup slack at slow (ns)
     - +1.504
     - +1.566
     - +1.571
   * - worst hold slack (ns)
     - +0.044
     - +0.071
     - +0.071 (60 ps)
   * - wire length (um)
     - 3,283,730
     - 3,203,930
     - 3,202,500
   * - power (mW)
     - 54.04
     - 54.23
     - 54.26

Cell area grows by 3.7%, almost all of it the 7,132 tie cells at about 4.3 um2
each. Sign-off's cell count (29,956) counts the synthesized netlist and differs
from the synthesis report's 29,965 by nine cells. The ECO moved 0.045% of the
cells against a goal of 3%.
