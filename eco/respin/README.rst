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

The script copies ``rtl/``, ``tb/``, ``tests/`` and ``design.json`` into ``build/respin/tree/`` and applies the patch there. It then writes the respin's expected streams into the copy with ``python3 model/generate_cases.py --revision respin``, builds the top-level testbench with Verilator, and runs every bench run that ``design.json`` lists with ``+revision=respin +credit_latency=6``. Give test names as arguments to run only those runs (for example ``scripts/respin_rtl.sh workload config_between short_empty``). The clock-gate cell is modelled by ``tests/fourstate/icg_model.v``. Logs are written to ``build/respin/logs/``.

The script stops with a non-zero status when a tool or file is missing, when the patch does not apply, or when a run fails. It also fails when the workload prints more than 16.25 cycles per meshlet.

The runs that show the respin are these:

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows in the respin
   * - ``workload``
     - Sustained throughput with the 6-cycle credit return. On the RTL of commit ab5da17 it printed ``FIGURE cycles_per_meshlet 16.00`` (goal at most 16.25).
   * - ``config_between``
     - The replay-all bit is set while the block is idle, so the third replay keeps every triangle. The fourth replay runs with the bit clear and is culled again.
   * - ``credit_starve`` (the last step of the ``short_empty`` run)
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
     - It evaluates the logic in front of the keep-all register's D input to find its enable and the descriptor bit. The NAND2 and INV of the group ``spare_keep_all`` then combine the descriptor bit with the spare flop's QN, which reaches the NAND2 through the nearest free spare buffer to the flop, and the result replaces the descriptor bit at the one gate that feeds only the keep-all register. A second evaluation checks that the register still holds without its enable and loads the descriptor bit or the replay bit with it.

The spare flop's scan pins stay on the chain. Its QN drives the next scan input as before, and a spare buffer beside the flop as well. That buffer drives the wire of about 100 um to the NAND2 beside ``keep_all``, which on the x1 flop's own output broke the slew limit at the slow corner. The hold buffers are taken from the spare buffers within 10 um of the line from the port to the flop, up to 10 um past the flop, because placement puts the buffers of ``spare_config`` just beyond it.

The touched nets are routed on M2 to M6, as in the base, in a session of their own in which every other net is held:

1. ``eco.tcl`` removes the wires of the touched nets and writes ``patched.def``. Every V1 via that those wires held on a pin stays on that pin, in whatever net the pin is now, and is listed in ``landings.txt``. A spare output's landing net that the edits leave without a pin is removed and listed in ``removed_nets.txt``.
2. ``hold_nets.py hold`` turns the wiring of every other net into special wiring, and the M2 enclosure of each kept via into a block pin of its net (``respin_landing_N``).
3. ``route_held.tcl`` routes the touched nets. The router reaches each landed pin on M2 through its block pin, so it sets no V1 via and draws nothing on M1.
4. ``hold_nets.py splice`` puts the routed wires and the kept vias into ``patched.def``.
5. ``respin_check.tcl`` runs the router's checker on ``spliced.def`` around each touched net, with every net regular again, and lists each marker on a touched net in ``respin_markers.txt``. The held session's router skips the corner spacing rule against special wiring, so its own count of 0 missed two M3 corner markers beside ``_01654_``. Each listed marker becomes an obstruction on its layer, 50 nm larger on every side, and steps 3 to 5 run again, four rounds at most. On run 031's respin one round of keep-outs left 0 markers on touched nets.
6. ``compare_wires.py`` checks that every other net's wiring is as in the base.
7. ``eco_finish.tcl`` checks the placement and antennas and writes the respin.

A pin that the router lands afresh gets its V1 via wherever its pin access now puts it. That access changes with the nets held around the cell, so the via moves even on pins that stay on their net (see the trial below). A spare output that is open in the base has no via to keep. The partition flow's ``spare_landings`` stage (``flow/scripts/spare_landings.tcl``), which runs after the routed repair rounds, therefore gives every open spare output a V1 via and an M2 patch on a net of its own (``INSTANCE_PIN_landing``). Inputs need nothing, since each already has a V1 via on its group's tie net, and pins with an M2 shape, such as the scan flop's D, need no via. In a base with landings, ``eco.tcl`` takes no spare whose output is still open.

The script stops when a spare cell is missing or already used, when any instance differs from the base in master, place or orientation, or when routing leaves a violation. DEF has no LOCKED status, so the taps read back from the routing session count as FIRM. It prints each changed pin with its old and new net, and the setup and hold slack of each changed path at both corners after extraction. It fails when any of those paths has negative slack, when a pin breaks a slew, capacitance or fanout limit, or when the routed wires break an antenna rule.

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

Trial on the rebuilt partition
------------------------------

The ECO then ran by hand, step by step as ``respin.mk`` runs it, on copies of run 031's partition (setup +10.3 ps, hold +2.9 ps), on three threads. Every untouched net kept its wiring (``compare_wires.py`` passed on all 2.69 million shapes), and routing left no violation. All three hold buffers now come from ``spare_config`` and ``spare_25`` within the widened corridor, with 11.0 ps of hold slack before routing.

With the router landing the touched pins itself, as before the landings, M1 still changed. The V1 via moved on 20 pins and was new on 6 spare outputs, at four places:

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Pins whose V1 via changed
   * - ``spare_25``, 102.9 to 105.3, 10.1 to 10.3
     - 12 inputs of the group's unused gates, which stay on ``spare_25_low`` (NAND2, NOR2, AND2, OR2, AOI22), and the outputs of the port buffer and the first hold buffer (``spare_25_9_BUFx4/Y``, ``spare_25_10_BUFx8/Y``)
   * - ``spare_config``, 100.3 to 100.8, 24.6 to 24.8
     - The inputs and outputs of the other two hold buffers (``spare_config_8_BUFx2``, ``spare_config_6_BUFx4``)
   * - ``spare_keep_all``, 32.7 to 33.9, 55.7 to 56.1
     - ``spare_keep_all_3_NAND2x2/A``, ``/B`` and ``/Y``, ``spare_keep_all_2_INVx2/Y`` and the tie cell ``spare_keep_all_5_TIELOx1/L``
   * - ``u_credit_threshold``, 5.6 to 6.3, 58.9 to 59.1
     - The two swapped tie cells (``_11__20/L``, ``_16__26/H``) and the compare input ``_16_/A``

Some of these vias keep their M1 enclosure inside the pin shape, so the layer XOR shows 27 polygons (ends of via enclosures of 18 by 11 nm and 9 by 22 nm), while the frozen check counts every via. The via moves even on pins that keep their net. In the routing session the router's pin access skips every pin of a held net and checks its candidate vias against the held wires, so it can settle on another point than in the base.

The base was then given its spare landings (433 of 472 open outputs landed, 39 left open, 854 tied inputs already with their own via), and the ECO kept every touched pin's via as described above.

.. list-table::
   :header-rows: 1

   * - Check
     - Router lands the pins
     - Landings, router lands the pins
     - Landings, vias kept
   * - V1 vias changed (gone, new)
     - 20, 26
     - 31, 31
     - 0, 0
   * - ``layer_xor.py``, M1 polygons
     - 27 (0.0046 um2)
     - 34 (0.0059 um2)
     - 0
   * - Sign-off ``frozen``, ``layer/M1``
     - Fail, 13 nets
     - Fail, 16 nets
     - Pass, 9 of 9 items
   * - V0 and every layer below
     - Same
     - Same
     - Same

The middle column ran on an earlier final database of the same run, before its repair rounds were run again. Landings alone don't help, since the router again lands the pins where its pin access now points. With the vias kept, the respin is identical through M1 and sign-off's frozen check passes, with 0 cells added, removed, resized or moved and 20 nets rerouted (the 14 touched nets and the 6 emptied landing nets). ``layer_xor.py --fault`` found its planted M1 shape on the kept-via respin.

The landings leave the base as it was in timing (final setup +10.3 ps, hold +2.9 ps) and add no marker of the router's checker in the 44 spare group boxes (8 before and after, all between other nets). Sign-off's ``routing``, ``placement``, ``lvs`` and ``drc`` checks pass on the landed base (``drc`` on 36 of the die's 160 windows).

That respin still had three slew violations at the slow corner (limit 320 ps): ``spare_keep_all_3_NAND2x2/B`` at 424 ps, and the spare flop's QN and the next scan input at 372 ps. The spare flop's QN drove the scan chain and the wire of about 100 um to the NAND2 beside ``keep_all``. The fix follows below.

Buffered replay-all branch
--------------------------

``eco.tcl`` now puts a spare buffer between the spare flop's QN and the NAND2 of ``spare_keep_all``. It takes the nearest free spare BUFx* to the flop, after the hold buffers have been taken, so that neither search takes the other's cell. The buffer's input joins QN beside the flop, and its output drives the long branch on a net of its own (``respin_replay_all_branch``). The buffer is logic-neutral, and the check of the keep-all register's new input logic evaluates through it.

``make respin-partition NUM_CORES=2`` ran on run 031's landed partition, with the respin written to a folder outside the repository and no partition stage rebuilt. It used these spares:

.. list-table::
   :header-rows: 1

   * - Use
     - Spare cell
   * - Replay-all flop
     - ``spare_config_1_SDFHx1``
   * - Port buffer of ``cfg_word[1]``
     - ``spare_25_9_BUFx4``
   * - Hold buffers, port to flop
     - ``spare_25_10_BUFx8``, ``spare_config_8_BUFx2``, ``spare_config_6_BUFx4``
   * - Branch buffer, flop to NAND2
     - ``spare_config_7_BUFx2``, 0.9 um from the flop
   * - Replay-all OR
     - ``spare_keep_all_3_NAND2x2``, ``spare_keep_all_2_INVx2``

The routing session left no violation and no antenna violation, no instance changed, and ``compare_wires.py`` passed on all 2,694,978 shapes of the untouched nets. ``layer_xor.py`` passed, with V0, M1 and V1 identical. Sign-off's ``frozen`` and ``electrical`` checks were run on this respin with the respin's configuration pointed at that folder, and both passed (``frozen`` 9 of 9 items, 0 cells added, removed, resized or moved, 22 nets rerouted, ``electrical`` 13 of 13 items). The slews below are the worst over both corners from the extracted respin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the branch buffer
     - With it
   * - Slew at ``spare_keep_all_3_NAND2x2/B``
     - 412.0 ps
     - 130.7 ps
   * - Slew at ``spare_config_1_SDFHx1/QN``
     - 365.6 ps
     - 35.6 ps
   * - Slew at ``u_fill.skid_data_q[244]$_DFF_P_/SI``
     - 365.7 ps
     - 35.6 ps
   * - Electrical violations
     - 3
     - 0
   * - Nets rerouted (touched, emptied landing nets)
     - 20 (14, 6)
     - 22 (15, 7)
   * - V1 vias kept on touched pins
     - 52
     - 53

Every changed path keeps positive slack after extraction. The whole respin has setup +10.2 ps and hold +11.7 ps at the slow corner, and setup +131.1 ps and hold +1.4 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - Changed path (net)
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - Replay-all capture (``respin_replay_all_delay3``)
     - 447.6 ps
     - 34.6 ps
     - 522.1 ps
     - 12.9 ps
   * - Replay-all branch (``respin_replay_all_branch``)
     - 635.9 ps
     - 140.3 ps
     - 769.9 ps
     - 61.0 ps
   * - Replay-all OR (``respin_replay_all_inverter``)
     - 635.9 ps
     - 134.8 ps
     - 766.0 ps
     - 61.0 ps
   * - Keep-all input
     - 471.6 ps
     - 134.8 ps
     - 701.2 ps
     - 61.0 ps
   * - Credit threshold (``u_compactor.credit_ok``)
     - 147.4 ps
     - 148.7 ps
     - 481.1 ps
     - 73.8 ps

Sign-off's ``equiv``, ``bench``, ``slack``, ``routing``, ``drc`` and ``lvs`` checks were not run on this respin, and neither was the top level with it.
