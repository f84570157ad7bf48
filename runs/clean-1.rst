Clean 1: the A stepping from an empty build folder
==================================================

Run ``clean-1`` cloned commit ``9ba9a5d`` into a new folder, with no build
folder, and ran ``make signoff`` there. It rebuilt the A stepping from
synthesis to the hand-off views, ran the whole sign-off and then the
project's own checks::

    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 2112 s
    PASS  record       18 of 18 items passed
    SIGNOFF PASS exseq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    floorplan check: PASS (0 faults)
    xprop: PASS, no unknown control output in 3198 core and 542 ring samples
    scan-flush: PASS, 9 chains, 8441 flops, lengths 978 979 979 979 979 979 979 979 610
    hold-share: PASS, 860 hold cells ... 1.46% against 8.00%

The record check compares the run's figures with those that route-3 wrote
into ``runs/signoff.csv``, and all 18 agree, so the clean rebuild gives the
route-3 layout. The A part took 37 minutes, 35 of them in sign-off and 2 in
the flow.

Not finished in this run: the B stepping's part of ``make signoff`` (ECO,
its views, equivalence job and whole sign-off, about 40 minutes), which was
still running when the run was stopped. The B stepping's sign-off of run
eco-b-1 was made from the same committed scripts on the route-3 database.
