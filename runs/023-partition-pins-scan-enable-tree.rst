Partition rebuilt with the bus pins between its straps and a planned scan enable tree
======================================================================================

This run rebuilt the partition from its floorplan on the same netlist and signed it off with ``--record``. You repeat it with ``make final-partition``, ``make abstract-partition`` and ``make signoff-partition``. The database is ``build/mpa_partition/final.odb`` and the report ``build/signoff/partition/report.json``.

Changes
-------

- The pass-through pins take every other M6 track between the partition's own M6 supply straps, from 2.3 to 46.7 um, and the straps moved up by 2.52 um. The top can then draw its own M6 straps across the channels and end strips at the same heights (run 024), which its cells there needed.
- Placement builds the scan enable tree from the placed SE pins: 137 BUFx6f leaves on 12 um bins of at most 64 pins, 8 BUFx12f branches on 48 um bins and one BUFx16f trunk. In run 022 the scan enable was a chain of BUFx24 repeaters, each driving about 80 pins across the block.
- The clock tree takes clusters of 16 registers within 25 um (24 within 40 um before), and a clock gate whose registers come 20 ps or more before the mean gets a tree buffer per 20 ps. On run 020's scan database this took the built tree's skew from 76.0 to 49.1 ps without reach buffers. Hold repair uses a margin of 8 ps (6 before).
- The abstract views carry the derates in their input check values (see below).

Results
-------

The clock tree stage built a tree with a skew of 120.0 ps at the slow corner, and the balance step added only 6 buffers. The smaller clusters left many 8-register gated groups with registers more than 30 um from their clock gate, which got 98 reach buffers (33 in run 020), and these reach buffers make the late tail. Detailed routing took 67 minutes on 8 threads (25,032, 7,672, 6,600, 638, 7 and then 0 violations). The first repair round took 40 minutes and the second 32.

The sign-off run ended FAIL::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 33 pins over; worst scan_en_branch_24372/A 0.3785 ns (at most 0.32), input186/A 0.3728 ns (at most 0.32)
    FAIL  slack        32 of 36 items passed
            fail hold/func/FF: -0.014398 ns (at least 0), g_context[3].u_store.remap_table[82]$_DFF_P_/QN to g_context[3].u_store.remap_table[356]$_DFF_P_/SI; 11 of 11127 endpoints miss
            fail hold/func/TT: -0.001404 ns (at least 0), ... 1 of 11127 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 67.431 ps (at most 60), g_context[3].u_store.remap_table[56]$_DFF_P_/CLK; 2 of 5177 pins over

.. list-table:: Partition against run 022
   :header-rows: 1

   * - Figure
     - Run 022
     - This run
   * - Setup, slow corner
     - +11.3 ps
     - met (sign-off); -7.3 ps by the flow's own extraction
   * - Hold, fast corner
     - -6.4 ps (4 scan links)
     - -14.4 ps (11 endpoints, scan links)
   * - Slew over 320 ps
     - 87 pins (scan enable behind ``wire4354``)
     - 33 pins (two scan enable branch inputs, ``fab_in`` port buffer inputs, some pass-through and logic pins)
   * - Clock pin slew, typical corner
     - 51.0 ps
     - 67.4 ps on 2 pins
   * - ``core_clk`` skew, slow corner
     - 109.0 ps (270.0 to 379.0 ps)
     - 123.7 ps (320.1 to 443.9 ps)
   * - Cell area
     - 4,251.7 um2
     - 4,355.5 um2

Causes left open
----------------

- The scan enable trunk buffer drives the eight branch buffers across the whole block, and the two farthest branch inputs read 378 ps. The tree needs a level between the trunk and the branches.
- The ``fab_in`` port buffers stand beside the pass-through column, about 100 um from their pins at the west edge, so the port nets carry the wire (``input186`` for ``fab_in[241]``, at 107.1, 37.5 um, with its pin at 0, 39.2 um).
- The smaller clock clusters raised the skew instead of lowering it, through the reach buffers of spread-out gated groups and then the routed repair's clock splits. The hold misses are again scan links between registers of one context's remap table on different leaves. Scan order that follows the clock leaves, or the registers of each gated group placed together, would remove both at their cause.

Views
-----

OpenROAD's ``write_timing_model`` leaves the derates out, and the top derates a view's delays but not its check values. A hold check at an input spans the block's clock tree and a data path, so the top read ``vtx_ready`` hold 106.6 ps where flat timing needed about 12 ps more (flat timing found -8.3 ps on 42 such paths in run 022, which the top's run found met). The view writer now times each input's setup and hold again with the derates, from an input delay of 0 on its related clock, and writes the values over the model's. With the derates left out, the same method gave every one of the 1,134 input values of run 020's fast view to within 0.0002 ps. With them, hold values rose by 4.5 to 14.6 ps (``vtx_ready`` from 106.6 to 119.6 ps) and setup values by 4.4 to 16.6 ps. Flat timing has not been run on this pair, since the top has not been routed on these views.
