Metal revision 1: A1 and B1
===========================

Runs ``metal-a1-1`` and ``metal-b1-1`` ran ``eco/revision1.tcl`` on the
routed databases of ``route-8`` (A) and ``eco-b-3`` (B), from commit
``37708ad``. Both ended in SIGNOFF PASS in whole runs with the kit's extra
DRC rules, under ``signoff/exseq_slice_a1.toml`` and
``signoff/exseq_slice_b1.toml``, and both final netlists were proved equal to
the patched RTL by the project's equivalence job.

The change
----------

The script finds the 16 BLANKED_WORDS registers by name, walks their D pins'
fan-in back to registers (32 cells of increment logic), and finds the one
other register that starts it, ``u_aligner.count_blanked_word``. The request
reaches the adder through a repair buffer, so the net that feeds the adder
(``net7181``, 2 loads) is the one that is gated. The two spare groups
nearest the counter are ``spare_g010`` (92.6 um from the registers'
centroid) and ``spare_g029`` (98.7 um). Both runs took the same 13 cells::

    ECO counter 16 registers, increment logic 32 cells, request u_aligner.count_blanked_word$_DFF_PP0_, increment net net7181 with 2 loads in the adder
    ECO spare groups spare_g010 (92.6 um) and spare_g029 (98.7 um) from the counter
    ECO 13 spare cells used: spare_g010_nand4, spare_g010_nand2_0, spare_g010_nand2_1, spare_g010_nor2_0, spare_g010_inv_0, spare_g029_nand4, spare_g029_nand2_0, spare_g029_nand2_1, spare_g029_nor2_0, spare_g029_inv_0, spare_g010_nor4, spare_g010_inv_1, spare_g010_nor2_1
    ECO 32 nets rerouted
    ECO cells added 0, removed 0, moved 0, resized 0

A first version, on a trial base, gated the request register's own net. Its
NOR2 then sat by the counter and drove the repair buffer next to the aligner
over about 800 um of wire, and sign-off's electrical check failed there
(1.406 ns at ``rebuffer7181/A`` against 1.2 ns). Gating the net that
feeds the adder keeps the new wires inside the counter's area.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A1
     - B1
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 32
     - 32
   * - frozen: base layers, ports, pins, pin order, outline, clock tree, TopMetal1 and TopVia1
     - unchanged
     - unchanged
   * - setup slack at slow
     - +1.607 ns
     - +1.607 ns
   * - hold slack at fast
     - +0.078 ns (40 ps)
     - +0.069 ns (60 ps)
   * - new logic, setup through the full flag / the gated request (flow, slow)
     - +3.20 / +2.72 ns
     - +3.21 / +2.83 ns
   * - new logic, hold (flow, fast)
     - +0.47 ns
     - +0.45 ns
   * - worst transition on core nets
     - 0.954 ns (limit 1.2)
     - 0.664 ns (limit 0.8)
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - DRC time with the extra rules
     - 3,211 s
     - 3,148 s

No timing fix was needed, so no spare buffer went in as delay. The bench,
gate simulation, coverage and mutants of both configurations ran on the
patched copy of the RTL and bench (``build/rev1``), in which the run rows
reads BLANKED_WORDS as 64,512, then 65,535 three times, then 0 after the core
reset.

Not checked
-----------

The A1 netlist against the base RTL ended ``INCONCLUSIVE`` in the equivalence
job after 1,346 s, with the new gates named as suspects, which the job counts
as a failure. Crosstalk on the new wires was not analysed.
