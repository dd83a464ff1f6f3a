Top routed repair rounds, final and first recorded sign-off
===========================================================

Run 034's detailed route (``build/pitta_mpa/8_route.odb``) was taken through the routed repair rounds and the final stage (``make final-top``, 12 threads, commit ``10fec5b``), and signed off with ``signoff run signoff/pitta_mpa.toml -j 12 --record`` (commit ``10fec5b``, 71 minutes). The stages before the detailed route are run 034's.

Changes
-------

Run 034's second round stopped on its own check, ``expected one root delay cell on core_clk, found 0``. The first round inserts its delay cells in front of the register trees' root under names that carry the round (``clock_core_clk_8_1_route_eco_root_delay_0``), so the later round's match on ``clock_core_clk_root_delay_*`` found none. It now matches both names.

Run 034's first round left 10 leaf-buffer inputs at 323 to 354 ps of extracted slew against 320 ps, on two upper ``core_clk`` nets whose drivers' own edge was 22 ps:

- ``clknet_4_2__leaf_core_clk_regs`` drives 18 leaf buffers from (290.9, 64.4) um, east of the mask RAM (272.6 to 289.3 um in x, 2.2 to 86.2 um in y). M4 is blocked over the RAM, and the routed net to the 15 leaf buffers on its west side ran east, down to y = 32.5 um, across on M6 and up on M7: about 140 um of wire, 5.2 kOhm in all, against a direct distance of about 50 um.
- ``clknet_4_4__leaf_core_clk_regs`` spreads 10 loads over 227 um (half-perimeter), one of them on the north edge above partition 0.

The repair stages leave clock nets alone. The first round (``ECO_CLOCK_SPLIT=1``) now copies the driver of each clock net with a load over 250 ps of extracted slew: the loads are split at the middle of the wider axis until each group spans at most 60 um, the group nearest the driver keeps it, and each other group gets a copy at its centre, fed from the driver's input net, so that no leaf changes depth::

    clock split: clknet_4_2__leaf_core_clk_regs, 18 loads, worst slew 353.8 ps, 3 groups
    clock split: clknet_4_4__leaf_core_clk_regs, 10 loads, worst slew 304.2 ps, 3 groups
    clock split: 4 driver copies

Only the first round splits, since the new nets carry no parasitics until the next extraction (the partition's rounds do the same). A third round was added: it times the second round's new nets on their routed wires and copies its input when that is clean.

Rounds
------

.. list-table:: Extracted slack before each round's repair, slow corner setup and fast corner hold
   :header-rows: 1

   * - Round
     - Before repair
     - Electrical violations
     - Rerouted
     - Time
   * - 1 (``8_1_route_eco``)
     - -68.0 ps / -31.8 ps
     - 22 (10 leaf-buffer inputs, partition 1's fill register and its drivers)
     - 332 nets changed, 174 cells; 0 violations
     - 40 min
   * - 2 (``8_2_route_eco``)
     - -3.4 ps / -6.5 ps
     - 2 (``load_slew10960/A`` and ``wire10961/Y``, 575 ps)
     - 163 nets changed, 81 cells; 0 violations
     - 40 min
   * - 3 (``8_3_route_eco``)
     - +3.4 ps / +5.0 ps
     - 0
     - clean, copied
     - 2 min

``wire10961`` is a BUFx2 that the first round's slew repair put in front of three partitions' ``cfg_word[18]`` pins, over about 320 um: the repair times its new nets without wire, and the net came out at 575 ps. The second round repaired it on its extracted wire. The final stage read +3.4 ps setup at the slow corner, +5.0 ps hold at the fast corner, no electrical violation, and 49,904 cells (6,458.9 um2).

Sign-off
--------

``SIGNOFF FAIL pitta_mpa (not signed off): 24 passed; failed: ir, slack, electrical, levels, record; open: clocks``. The five failed checks failed only on rows of ``signoff/pending`` under which nothing failed any more (``nothing fails under the pending row ...: remove the row``), and those rows are removed:

- slack: every mode and corner met, setup +3.4 ps at SS, hold +5.1 ps at FF (run 022: -87.3 ps setup).
- electrical: no slew, capacitance or fanout violation (run 022: 92 pins over).
- ir: 0.31% on VDD and 0.60% on VSS against 1% (run 022: 8.21% and 7.82%).
- levels, record: the partition's passing run is found, and the run's figures were written to ``runs/signoff.csv``.

DRC, LVS, routing, grid, power (164.1 mW, 141.6 mW of it in the partitions' and SRAMs' own figures), equivalence, the gate-level bench, mutants, coverage and goals passed. As sign-off's notes say, the DRC deck ran on 251 of the die's 1,254 windows (another ``--seed`` draws others) and left 164,272 markers in 14 rules that stock blocks break too unjudged; LVS traced the GDS's metal and vias to the cells' and partitions' pins, since the kit has no LVS deck, and did not look inside the partitions or the SRAMs.

The check that stays open is ``clocks``::

    fail port_skew/func/SS/core_clk: 0.052807 ns (at most 0.047165), u_axi_read.beat_data[186]$_DFF_P_/CLK at 0.5522, mean 0.605; 192 of 1213 port registers over
    fail slew/func/TT: 81.727 ps (at most 60), u_distributor.g_partition[2].u_fill_buffer.fill_error$_SDFFE_PN0P_/CLK; 3 of 7891 pins over

Port skew passes at TT and FF and on ``fab_clk``. At SS the AXI read-data registers behind ``clkbuf_4_12__f_core_clk_regs`` (267 port registers) are clocked 47 to 55 ps before the mean. They are not late in the tree as such: the gated fill-buffer trees of the four distributor slices, over half of the 7,887 registers, arrive 20 to 36 ps after the mean and pull it up. The three clock pins over the slew limit are on ``clknet_leaf_52_core_clk_regs``, a leaf of 11 registers over 47 um, at 91 to 92.5 ps at the slow corner. Both rows of ``signoff/pending`` now give these figures.

Before this run, a sign-off of the layout and timing groups (``--only layout,timing,lvs``, not recorded) on run 034's first-round database without the clock split, finalized with ``top_final.tcl`` in a separate folder, had failed electrical on the 10 leaf-buffer inputs and ``wire10961`` and port skew on 261 registers at SS, with slack met.

Project checks on this database
-------------------------------

Run by hand on ``build/pitta_mpa`` with the same commands as the make targets, since the targets' keys would have rebuilt the rounds with the later scripts:

- ``scan_shift.sh pitta_mpa``: PASS (all 64 chains through both levels).
- Flat timing: PASS in shift at both corners and in func at the fast corner; FAIL in func at the slow corner, 65 endpoints, all on the partition boundary, worst -98.8 ps from ``u_cmd_decoder.partition_config[0]`` to ``u_partition3/u_fill.cfg_word_q[0]``. The top's inverter ``_23785_`` drives that bit to the partition's pin over a long wire without a repeater, and flat timing reads 633.5 ps from it through the partition's first hold buffer. Sign-off, which times the partition by its Liberty view, finds the path met: the view's input pins carry no slew limit, so neither the top's repair nor the electrical check sees the slew at the pin, and the view's setup arc does not reach that slew. The ``flat_timing`` row of ``signoff/pending`` gives this.

Picture
-------

``doc/images/top_placed.png`` is this run's final database with run 031's partition in its four places (``scripts/placement_picture.py``): logic blue, clock buffers red, spares orange, partition cells green, SRAMs grey.
