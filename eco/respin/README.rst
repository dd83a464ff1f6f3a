Respin RTL patch
================

The respin is the next stepping of Pitta-MPA, delivered beside the base revision. It changes two things in the partition, so all four partition instances change, and it uses spare cells and metal only. The frozen RTL in ``rtl/`` describes the base revision and is never edited for the respin. ``rtl.patch`` in this folder describes the respin as a change to a copy of that RTL.

.. list-table::
   :header-rows: 1

   * - Change
     - Behaviour at the ports
     - RTL in the patch
   * - Raster credits
     - A partition issues triangles only while at least 4 credits remain (2 in the base). The raster side returns each credit 6 cycles after its triangle instead of 5.
     - The ``threshold`` input of ``u_credit_threshold`` in ``mpa_raster_port.sv`` is tied to 4 instead of ``CREDIT_THRESHOLD``.
   * - Replay all
     - Bit 1 of the partition configuration word makes every meshlet behave as if its keep-all flag were set. A triangle with a local index at or above the vertex count still does not survive.
     - Bit ``CFG_REPLAY_ALL_BIT`` of ``cfg_word_q`` is ORed into the input of ``keep_all_q`` in ``mpa_fill_unit.sv``.

``CREDIT_THRESHOLD`` in ``rtl/mpa_pkg.sv`` keeps the base value, since the base revision is built from the same package. In the layout, the threshold change is a rewire of the tied inputs of the kept module ``mpa_credit_threshold``. The captured bit is a spare SDFH beside the ``cfg_`` port registers, and the OR is built from the INV and NAND2 of the spare group beside ``keep_all_q``. The interface specification gives both changes under Raster links, and the specification gives the spare cells under Respin readiness.

Applying the patch
------------------

The patch is a unified diff against the repository root. Apply it to a copy of the RTL, never to ``rtl/`` itself:

.. code-block:: sh

   cp -r rtl COPY/
   patch -p1 -d COPY --fuzz=0 < eco/respin/rtl.patch

A patch that needs fuzz was made against other RTL, so ``scripts/respin_rtl.sh`` refuses it.

Running the respin bench
------------------------

Run this from the top of the repository:

.. code-block:: sh

   scripts/respin_rtl.sh

The script copies ``rtl/``, ``tb/``, ``tests/`` and ``design.json`` into ``build/respin/tree/`` and applies the patch there. It then writes the respin's expected streams into the copy with ``python3 model/generate_cases.py --revision respin``, builds the top-level testbench with Verilator, and runs every bench run that ``design.json`` lists with ``+revision=respin +credit_latency=6``. Give test names as arguments to run only those runs (for example ``scripts/respin_rtl.sh workload config_between credit_starve``). The clock-gate cell is modelled by ``tests/fourstate/icg_model.v``. Logs are written to ``build/respin/logs/``.

The script stops with a non-zero status when a tool or file is missing, when the patch does not apply, or when a run fails. It also fails when the workload prints more than 16.25 cycles per meshlet.

The runs that show the respin are these:

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows in the respin
   * - ``workload``
     - Sustained throughput with the 6-cycle credit return. It printed ``FIGURE cycles_per_meshlet 16.05`` (goal at most 16.25).
   * - ``config_between``
     - The replay-all bit is set while the block is idle, so the third replay keeps every triangle. The fourth replay runs with the bit clear and is culled again.
   * - ``credit_starve``
     - Compaction under credit stalls. The testbench fails a triangle issued while fewer than 4 credits remain, and the compactor's 7-cycle assertion is on.

Physical ECO
------------

``eco.tcl`` in this folder makes both changes on the base revision's routed partition. It reconnects spare cells that placement left for the respin and adds, removes, moves or resizes no cell. Run it from the top of the repository:

.. code-block:: sh

   make respin-partition NUM_CORES=4

The target synthesizes the patched RTL copy (``build/respin_eco/1_synth.v``, the reference of the equivalence check), runs ``eco.tcl`` on ``build/mpa_partition/final.odb`` and writes ``final.odb``, ``final.def``, ``final.v``, ``final.gds`` and ``final.spef`` into ``build/respin_eco/``. It then compares the two revisions' GDS with ``scripts/layer_xor.py``, which fails on any difference from the wells through M1. ``make layer-xor-fault`` plants one M1 shape in the respin and checks that the comparison fails.

The script finds every object through the netlist, not by a synthesized name:

.. list-table::
   :header-rows: 1

   * - Change
     - What the script does
   * - Raster credits
     - It evaluates the cells of ``u_credit_threshold`` for every credit count to learn which tie cell sets which threshold bit. It then swaps the inputs of the two tie nets that must change, so that the threshold becomes 4, and checks the rewired compare in the same way.
   * - Replay all, capture
     - The spare SDFH of the group ``spare_config`` takes ``cfg_word[1]``. It must be on the clock leaf of the configuration port register, and that leaf must reach ``core_clk`` without a clock gate. The input has no port buffer in the base, so the nearest spare buffer becomes one. Further spare buffers between the port and the flop go into the path until hold is met with the flow's margin.
   * - Replay all, OR
     - It evaluates the logic in front of the keep-all register's D input to find its enable and the descriptor bit. The NAND2 and INV of the group ``spare_keep_all`` then combine the descriptor bit with the spare flop's QN, and the result replaces the descriptor bit at the one gate that feeds only the keep-all register. A second evaluation checks that the register still holds without its enable and loads the descriptor bit or the replay bit with it.

The spare flop's scan pins stay on the chain. Its QN drives the next scan input as before and the NAND2 as well. The script then removes the wires of every touched net and routes them again, globally and in detail, on M2 to M6 as in the base. It stops when a spare cell is missing or already used, when any instance differs from the base in master, place, orientation or status, or when routing leaves a violation. It prints each changed pin with its old and new net, and the setup and hold slack of each changed path at both corners after extraction. It fails when any of those paths has negative slack or the routed wires break an antenna rule.

The detailed router can stop on a pin of an untouched net that finds no access point (DRT-1231). The script then writes that net into ``build/respin_eco/reports/respin_eco.access_nets.txt`` and stops, and ``make respin-partition`` runs it again, up to three times, with the wires of every listed net removed as well. Delete that file when the base database changes.

The respin has its own sign-off configuration, ``signoff/mpa_partition-respin.toml``, with the partition's limits. Its ``[frozen]`` table compares the respin with the base database (ports, clock tree, placement, the cells and fill, pins and outline, and the wires and vias on V0 and M1). Its equivalence check compares the routed respin with the synthesized respin RTL. Its design file, ``designs/mpa_partition-respin.json``, runs the bench on the respin cases that ``scripts/respin_rtl.sh`` writes, so run that script first.

.. code-block:: sh

   signoff run signoff/mpa_partition-respin.toml --only frozen,equiv -j 4 --out build/signoff/respin

Trial run
---------

The trial ECO ran once on the first routed partition, and is recorded in run 017. Both changes were made with spare cells only, and no instance was added, moved, resized or removed. The changed paths have positive setup and hold slack at both corners, the routed respin is equivalent to the synthesized respin RTL, and bench, routing, DRC and LVS pass. The respin is not yet metal-only through M1, so it fails the layer XOR (200 differences on M1) and sign-off's frozen check (V1 vias with their M1 landing pads changed on 211 nets). The detailed router rerouted 338 nets, most of them neighbours of the 15 changed nets, and chose new pin access on them. Routing that holds every untouched net is still needed.

The replay-all path also takes its port buffer and three hold buffers from the grid groups next to it, since ``spare_config`` holds only a flop, an INV, a NAND2, a NOR2 and a tie cell.

.. list-table::
   :header-rows: 1

   * - Check
     - Result in run 017
   * - ``scripts/respin_rtl.sh``
     - Pass, 12 runs, ``cycles_per_meshlet`` 16.05
   * - ``make respin-partition``
     - ECO routed with no violation, then the layer XOR failed on M1
   * - ``make layer-xor-fault``
     - Pass, the planted M1 shape was found
   * - sign-off ``equiv``
     - Pass
   * - sign-off ``frozen``
     - Fail, M1 (every other kept item passed)
   * - sign-off ``bench``, ``routing``, ``drc``, ``lvs``
     - Pass
   * - sign-off ``slack``
     - Fail, on the base's own paths (-18.0 ps setup), none on a changed path

Coverage, mutants, gatesim, the electrical, clock, port and power checks and a full sign-off run of the respin were not run, and neither was the top level with the respin partition.
