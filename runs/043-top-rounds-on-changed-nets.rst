Top rounds that route only the changed nets
===========================================

This run repeats the top's routed repair rounds and final stage from run 042's detailed route (``build/pitta_mpa/8_route.odb``, run 041's partition views), with the rounds changed in commit ``0e01ea5``. Synthesis, placement, clock tree, global and detailed routing are run 042's and kept their keys.

Cause
-----

Run 042's rounds removed every wire and routed the whole top again in each round. Its second round found partition 0's clock pin late against the top's registers, although the first round had left it early. The clock path from ``core_clk`` to ``u_partition0/core_clk``, timed on run 042's detailed route and on its first round's output with the same script and their own extracted parasitics (slow corner, arrival at the driver's output and at the next load)::

    8_route          clock_u_partition0_core_clk_55537  Y  71.3 ps  next load  81.2 ps  slew  40.8 ps
    8_1_route_eco    clock_u_partition0_core_clk_55537  Y  66.7 ps  next load 122.3 ps  slew 179.0 ps

That net runs 60 um from the repeater column at x 380 um up to the row under the partitions. Its wire, decoded from the two databases, was 60 um long in the detailed route stage and 215 um after the first round, which had routed it again over M7 (147 um of M7 against 31 um). Every other partition's pin came out of the first round within about 10 ps of what the round had set; partition 0's came 96 ps late, and the second round then delayed the register tree by four cells and the other three partitions' pins by ten, with 2,133 hold buffers.

Change
------

``flow/scripts/top_route_eco.tcl`` now routes as the partition's rounds do (``route_eco.tcl``): a full global route before the repair, an incremental global route around it, and wires removed only from the nets whose pins or cells changed or moved and from the nets whose M1 or M2 wires come within 0.2 um of them (``eco_reroute.tcl``). Every other net, the clock tree's included, keeps its wire. A detailed route that stops on a pin without an access point (DRT-1231) lists the pin, and ``eco_round`` in the Makefile starts the round again with that pin's cell moved, five attempts at most. The marker retries and the SRAM edge strips stay as they were.

Rounds
------

``make final-top NUM_CORES=14``. First round, on run 042's detailed route (the same extraction and repair as run 042's first round)::

    slack extracted slow: setup -34.4 ps (TNS -58.2), hold -20.1 ps (TNS -36.6)
    slack extracted fast: setup 204.8 ps (TNS 0.0), hold -34.3 ps (TNS -1224.5)
    route_eco: 333 nets changed, 2525 nets beside them and 175 new, moved or resized cells routed again

Attempt 1 stopped on DRT-1231 at ``u_distributor.g_partition[0].u_fill_buffer.g_entry[0].data[448]/D``; attempt 2 moved that flop 8 sites and routed clean (0 violations, 1,735 s). 53,826 cells, 7,383.4 um2.

Second round, on the first one's output::

    slack extracted slow: setup -8.7 ps (TNS -8.7), hold -10.1 ps (TNS -10.1)
    slack extracted fast: setup 172.9 ps (TNS 0.0), hold -6.0 ps (TNS -30.4)
    electrical extracted: 4 slew, capacitance or fanout violations

Run 042's second round had read -95.6 ps setup and -54.8 ps hold here. Every partition pin was within 4.4 ps of its target at the slow corner and 18.4 ps at the fast one; the round added one delay cell in front of each partition pin whose weighted sum was past the 12 ps tolerance (three on each clock). The port skew step then put 21 delay cells in front of eleven register tree branches whose port registers came up to 65.1 ps before the mean (the window is 47.2 ps), among them branches of 266, 377 and 304 registers. That cost setup -41.4 ps and 896 hold endpoints at the fast corner, which the repair met with 46 threshold swaps and 1,137 hold buffers (2,300 nets changed, 4,334 beside them).

Its detailed route went 12,166 violations after the first iteration, 1,879 after the second, 219 after the twelfth and 39 from the 30th to the 40th (attempt 1 had stopped on DRT-1231 at ``u_axi_read.beat_data[198]/SI``, and attempt 2 moved that flop). All 39 markers lie at x 304 to 309 um and y 2 to 4 um, among the ``axi_rdata`` input buffers at the south edge, where the pins stand 0.096 um apart (``axi_rdata[432]`` to ``[511]`` between x 303.7 and 311.3 um); run 039's second round had failed on markers at the same place. The first marker retry blocked the 39 boxes and read 233 violations after its first iteration and 138 from its third; the round was stopped there (12:26).

The cause is the port skew step: the branches it delayed hold the ``axi_rdata`` input registers, whose hold check counts from the mean clock arrival, so delaying them by two cells (about 40 ps) took the hold slack of each rdata input below zero, and the repair placed a hold buffer on each, next to the pins. From commit ``0faa353`` every round splits clock nets (``ECO_CLOCK_SPLIT`` 1), and so none runs the port skew step; the port registers' window is left to sign-off, and listed in ``signoff/pending`` if it misses. The round's key does not hold that make setting, so the rounds' keys were unchanged and the first round was kept.

Second round again, without the port skew step (the same extraction)::

    clock tree: 3 delay cells in front of the core_clk partition pins
    clock tree: 3 delay cells in front of the fab_clk partition pins
    clock split: 0 driver copies
    slack scan_free slow: setup 4.3 ps (TNS 0.0), hold 7.4 ps (TNS 0.0)
    slack scan_free fast: setup 176.9 ps (TNS 0.0), hold -3.2 ps (TNS -3.2)
    route_eco: 180 nets changed, 1125 nets beside them and 91 new, moved or resized cells routed again
    route_eco: 0 violations after detailed routing

It routed clean on its first attempt (1,513 s). Its log still says "port skew: left to the next round, since this round splits clock nets", which the script prints whenever a round splits clock nets; no round now runs the step.

Third round::

    slack extracted slow: setup 3.8 ps (TNS 0.0), hold 7.9 ps (TNS 0.0)
    slack extracted fast: setup 176.7 ps (TNS 0.0), hold -4.4 ps (TNS -4.4)
    electrical extracted: 4 slew, capacitance or fanout violations

Every partition pin was within 8.1 ps of its target (weighted sums), and the round added no clock delay cell. Its repair resized one cell for setup and put 13 hold buffers on 14 endpoints, but ``u_partition0/vtx_ready`` stayed at -4.4 ps (RSZ-0064); 28 nets changed and 203 beside them were routed again, clean after 1,297 s. The four electrical violations are scan enable pins of one entry gate's split copies in fill buffer 0 (``u_distributor.g_partition[0].u_fill_buffer.g_entry[1].u_entry_gate.u_gate_split_8`` to ``_11``, 338 to 389 ps of slew against 320), which the rounds' repair does not reach, since it runs with ``scan_en`` held at 0.

Final stage on the third round's output (166 s)::

    slack final slow: setup 12.1 ps (TNS 0.0), hold 7.9 ps (TNS 0.0)
    slack final fast: setup 179.7 ps (TNS 0.0), hold -4.4 ps (TNS -4.4)
    timing final fab_clk: worst slack 83.8 ps, TNS 0.0 ps, 0 failing endpoints
    clock final core_clk slow: 9199 registers, insertion 407.8 to 801.1 ps, mean 697.5 ps, skew 393.3 ps
    electrical final: 4 slew, capacitance or fanout violations
    cells: 53930, 7390.9 um2

Every partition pin was within 4.3 ps of its target at the slow corner and 19.5 ps at the fast one.

Checks on that final database
-----------------------------

Flat timing (the commands of ``make flat-timing``, run by hand so that make would not rebuild the final stage, which by then read the fix stage below): ``FLAT TIMING PASS`` in all four sessions (modes func and shift, slow and fast corners). Mode func: setup +10.6 ps at the slow corner (``fill_last`` of fill buffer 0), hold +2.7 ps at the fast corner; every link's worst path positive (fill hold +8.1 ps, vertex hold +5.0 ps, raster hold +15.5 ps, reset hold +8.7 ps at the fast corner). Mode shift: hold +10.1 ps at the slow corner and +2.7 ps at the fast one, setup over 6 ns at both. Run 037's flat timing had read setup -81.9 ps on the configuration paths and hold -2.7 ps on ``axi_rdata``.

The flat ``vtx0_ready`` hold path to ``u_partition0``'s register reads +5.0 ps, while the top timed with the partition's view reads -4.4 ps at ``u_partition0/vtx_ready``: the view's hold value is the pessimistic one here.

``scripts/check_floorplan.py pitta_mpa`` on the final database: PASS, among them 'SRAM pins face walker' (the list walker now centred at x 327 um, which runs 036 and 037 failed), 20 top chains of 458 to 459 flops, spare reach 23.6 um, spare share 2.87%.

``scripts/scan_shift.sh pitta_mpa build/pitta_mpa/final.v --partition build/mpa_partition/final.v`` (the command of ``make scan-shift-top``): ``SCAN SHIFT PASS: 68 chains``, the 20 top chains and the 48 through the partitions, each shifted through in the final netlists with its length and inversion as the chain list gives them.

Fix stage
---------

The four scan enable slews and the hold endpoint that repair leaves are the fix stage's (``flow/scripts/top_route_fix.tcl``, ``make route-fix-top``, commit ``f0ef8fd``), which the final stage now reads. It repairs slew with ``scan_en`` free, puts delay cells in front of each hold endpoint left while its hold slack is negative (failing where a cell would leave setup negative), and routes only the changed nets and their neighbours, as the rounds do. The checks above (flat timing, floorplan check and scan shift, made at 13:25 to 13:35) were made on the final database of the third round, before this stage; they were run again on the final database below.

::

    slack extracted fast: setup 179.7 ps (TNS 0.0), hold -4.4 ps (TNS -4.4)
    electrical extracted_shift: 4 slew, capacitance or fanout violations
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    hold fix: u_partition0/vtx_ready behind 1 delay cells, hold 4.9 ps, setup 3.5 ps
    route_fix: 9 nets changed, 231 nets beside them and 5 new, moved or resized cells routed again
    route_fix: 0 violations after detailed routing

A first start on 4 threads was stopped in its detailed route and started again on 14 (1,241 s). Final stage on its output::

    slack final slow: setup 5.5 ps (TNS 0.0), hold 9.3 ps (TNS 0.0)
    slack final fast: setup 180.5 ps (TNS 0.0), hold 3.2 ps (TNS 0.0)
    timing final fab_clk: worst slack 83.8 ps, TNS 0.0 ps, 0 failing endpoints
    clock final core_clk slow: 9199 registers, insertion 407.8 to 801.2 ps, mean 697.6 ps, skew 393.4 ps
    electrical final: 0 slew, capacitance or fanout violations
    cells: 53935, 7391.3 um2

Checks on the final database
----------------------------

Flat timing (``make flat-timing``'s commands, 14:04 to 14:14): ``FLAT TIMING PASS`` in all four sessions. Mode func: setup +5.8 ps at the slow corner (``vtx0_ready`` into ``u_partition0``'s vertex port), hold +2.7 ps at the fast corner; each link's worst hold path at the fast corner: fill +8.1 ps, raster +14.4 ps, vertex +10.7 ps, pass-through +15.1 ps, reset +8.7 ps. Mode shift: hold +9.3 ps (slow) and +2.7 ps (fast). Run 037's flat timing had read setup -81.9 ps on the configuration paths and hold -2.7 ps on ``axi_rdata``.

``scripts/scan_shift.sh pitta_mpa build/pitta_mpa/final.v --partition build/mpa_partition/final.v`` (``make scan-shift-top``'s command): ``SCAN SHIFT PASS: 68 chains``.

``scripts/check_floorplan.py pitta_mpa`` on the final database (the top half of ``make check-floorplan-routed``; the partition's half fails on utilization, as listed in ``signoff/pending``): ``check_floorplan: PASS``, among them 'SRAM pins face walker' (the list walker centred at x 327 um; runs 036 and 037 failed it), 68 chains stitched with 20 top chains of 458 to 459 flops, spare reach 23.6 um and spare share 2.87%.

``doc/images/top_placed.png`` is this run's final database with run 041's partition in its four places (``scripts/placement_picture.py``, 1,200 pixels wide).

Sign-off
--------

``signoff run signoff/pitta_mpa.toml -j 13 --record --out build/signoff/top`` at commit ``f0ef8fd`` on that final database (14:04 to 15:16): every check passed but 'clocks', which failed one item of 16::

    fail port_skew/func/SS/core_clk: 0.062248 ns (at most 0.047165), u_distributor.g_partition[2].u_fill_buffer.g_entry[1].data[442]$_DFF_P_/CLK at 0.7115, mean 0.6493; 65 of 1223 port registers over

The worst register is late, behind a split copy of its entry clock gate, where the port skew step (which only delays early branches) had left such registers alone in run 042 and in the first try of run 043's second round. The miss is listed in ``signoff/pending``. Among the checks that passed: gatesim 24 of 24 (the twelve bench runs, the one-cycle core resets at their three positions among them, on the synthesized and the final netlist), lvs 7 of 7, drc 3 of 3 (on 251 of the die's 1,254 windows, as the command draws them), slack 36 of 36, electrical 13 of 13, power 4 of 4 (164.9 mW on the workload at the typical corner), ir 2 of 2 (0.31% on VDD, 0.60% on VSS). The verdict::

    SIGNOFF FAIL pitta_mpa (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv`` (setup +3.1 ps, hold +2.0 ps, 44,592 timed endpoints, wire length 684,210 um).

A first sign-off run on the third round's final database (before the fix stage) was stopped after its first eleven checks had passed, since its timing and electrical items were known to miss.

Respin top
----------

``make respin-top`` (14:15 to 14:58) streamed the base top's final DEF again with the respin partition's GDS and compared the two revisions: ``layer_xor.py: PASS, every layer through M1 is identical``. The respin top's views and sign-off run were not made in this run.
