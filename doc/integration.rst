Pitta-MPA integration
=====================

Pitta-MPA is delivered as one hardened block, ``pitta_mpa``, in ASAP7. It holds four copies of the hardened partition ``mpa_partition`` and three SRAMs of its own, and closes at 1.06 GHz on ``core_clk`` and 1.2 GHz on ``fab_clk`` at the slow corner. This page gives what you need to place it in a cluster: its outline and pins, clocks and resets, power, the timing views and constraints, and what the metal-only respin changes. The ports and their behaviour are specified in `Pitta-MPA interface <interface.rst>`_, and the derivation of the sizes and margins below is in `Pitta-MPA specification <specification.rst>`_.

Outline and pins
----------------

The block is a rectangle of 650.592 x 189.0 um (122,962 um2) with its origin at the lower left corner. It routes on M1 to M7 and has its supply pins on M7. M8 and above are free for the cluster over the whole outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``cmd_`` (command and configuration), ``fab_in`` (288 bits)
     - M4 and M6
   * - East
     - ``fab_out`` (288 bits), level with ``fab_in``
     - M6
   * - South
     - ``axi_`` (AXI4 read master), ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
   * - North
     - ``ras0_`` to ``ras3_`` and ``vtx0_`` to ``vtx3_``, each above its partition
     - M5

The LEF in the hand-off gives every pin's exact shape. The four partitions stand in a row along the north edge, ``u_partition0`` in the west, so raster and vertex-launch link K leaves from the K-th quarter of the north edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in the functional mode
     - Period in shift
     - Setup and hold uncertainty
     - Ports
   * - ``core_clk``
     - 943.3 ps (1.06 GHz)
     - 10 ns
     - 28 ps and 8 ps
     - every port except the pass-through bus
   * - ``fab_clk``
     - 833.3 ps (1.2 GHz)
     - 10 ns
     - 25 ps and 8 ps
     - ``fab_in``, ``fab_out``

The two clocks are asynchronous and no signal crosses between them. Port budgets count from the mean arrival of the port's clock at the block's registers. The block takes the remainder of each cycle after the external delays below.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay, input and output
   * - ``cmd_``
     - 377 ps
   * - ``axi_``
     - 424 ps
   * - ``rasK_`` and ``vtxK_``
     - 471 ps
   * - ``fab_in`` and ``fab_out``
     - 292 ps
   * - Scan ports
     - 30% of the shift period

Each input is timed as driven by a BUFx4 of the kit, and each output into 5 fF. The clock tree's insertion delay and the latency of each port register are in the timing views, so you balance the cluster's tree to the block's clock pins as to any other sink.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are synchronous inputs, each timed to its own clock. Drive each from a flop of its clock domain, or from a synchronizer whose last stage is clocked by that clock. Every port of a domain closes at the first edge that samples its reset low, and may open again three edges after the first edge that samples it high. The resets section of `Pitta-MPA interface <interface.rst>`_ gives the exact edges.

A core reset alone stops the command, AXI, raster and vertex-launch interfaces and clears the configuration registers. Reads in flight are lost, so you reset the AXI slave and the raster pipes with it. The pass-through bus keeps running. A fabric reset alone clears the pass-through registers and loses the beats in flight, while replay continues.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. Its M7 straps run north to south over the whole outline, 0.288 um wide, alternating between the two nets every 2.7 um. Connect them from M8 at any point along their length. The sign-off analysis feeds the grid at every M7 strap, so the drop that it reports is the block's own share. The specification splits the statement's 2% of static drop into 1.0% inside each partition and 1.0% across the top, so the cluster's grid must hold its own drop to the block's M7 pins within the cluster's budget.

Timing views and constraints
----------------------------

``make handoff`` writes the base revision's views into ``build/handoff/mpa_partition`` and ``build/handoff/pitta_mpa``, and ``make handoff-respin`` writes the respin's into ``build/handoff/respin/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - GDS, LEF abstract
   * - Timing
     - Liberty at the slow (SS), fast (FF) and typical (TT) corners, each written in a session with that corner alone
   * - Netlist and parasitics
     - Verilog of the routed block, SPEF from the routed layout
   * - Constraints
     - ``pitta_mpa.func.sdc`` for the functional mode, ``pitta_mpa.shift.sdc`` for scan shift

Each input pin's setup and hold values are tables over the transition at the pin, from 5 to 320 ps, timed with the derates from an arrival of 0 at the pin, and each input pin carries a ``max_transition`` of 320 ps, the kit's own limit. Drive the pins within it: a slower edge into a pin is outside the view, and the checks do not hold there. Each view's library comment gives the mean clock latency of the registers from each clock pin at its corner (for ``pitta_mpa``, of the top's own registers), which is what a tree balanced on the registers' mean needs; ``min_clock_tree_path`` and ``max_clock_tree_path`` give the spread.

The functional mode holds ``scan_en`` at 0 by case analysis. The shift mode holds it at 1 and runs both clocks at 10 ns. The SRAMs have only a typical Liberty view, so their delays are derated by 10% at the slow and fast corners, and every figure that depends on them is an estimate.

Scan
----

The block has 72 scan chains of at most 500 flops each: 24 for the top's own flops, then 12 for each partition from west to east, with the fabric clock's flops on their own chain in each partition. ``scan_in[N]`` feeds chain N and ``scan_out[N]`` ends it. The ASAP7 scan flop has only an inverted output, so a chain with an odd number of flops returns its data inverted, and the patterns must allow for it. Clock gates open in shift, since their test enable is tied to ``scan_en``.

Respin
------

The respin is a metal-only stepping built from the base revision's routed database. It changes the partition alone, so all four instances change, and uses spare cells only. Every layer through M1 is the same in both revisions.

* A partition issues triangles only while four or more raster credits remain (two in the base), since the respin's raster setup returns each credit a cycle later.
* Bit 1 of the partition configuration word, captured in a spare flop, makes every triangle of a meshlet survive.

Both revisions have the same outline, pins and views. ``eco/respin/README.rst`` describes how the respin is rebuilt.

Spares
------

Spare groups stand on a grid of at most 30 um over each partition and the top strip, and every 45 um along the north strip, in each end strip and in each channel that holds top cells, so that no point of the block is more than 25 um from one. Each group holds INV, NAND2, NOR2, AND2, OR2, AOI22 and OAI22 cells, buffers, tie cells and two scan flops on an ungated clock leaf, with every input tied. Spares make up at least 2% of the cell area at each level. The respin uses the spare flop and gates beside the partition's configuration registers and beside its keep-all register, and leaves every other group free for later changes.
