First synthesis and the choice of PHASES
========================================

Run ``synth-1`` synthesized the full RTL at commit ``faeff93`` with PHASES = 8,
flat, at the slow corner, with registers kept by name and polarity. A second
run of the same RTL kept every module (logic still optimised across their
borders) to count the cells by unit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - row address generator
     - 9,118
   * - raster writer
     - 6,936
   * - output FIFO
     - 4,322
   * - aligner
     - 3,923
   * - window (eight banks' registers and gates, and the select)
     - 2,114
   * - configuration and status transfers
     - 1,837
   * - ring segment and registers
     - 1,395
   * - column enables
     - 248
   * - top and reset synchronizers
     - 136
   * - nine SRAM macros and their ties
     - 283
   * - total, by unit
     - 30,366
   * - total, flat (the flow's netlist)
     - 30,055

The flat netlist has 8,377 flops (8,376 ``sg13g2_dfrbpq_1`` and one
``sg13g2_dfrbpq_2``), 1,856,188 um2 of cells including 1,251,308 um2 of
macros, and 6,995 ``sg13g2_a22oi_1``, most of them the select trees of the
bad flags, the FIFO and the dose register file.

The flat count is within 0.2% of the 30,000-cell estimate, so PHASES stays at
the planned 8. One phase costs 16 counters of 12 bits with their multiplexers,
about 470 cells, so the allowed range of 4 to 12 would move the count by about
1,900 cells either way. The dose counters are the largest single store, which
is why the row generator leads the table.
