Port skew stage on the routed top
=================================

This run adds one stage to the top after run 043's fix stage (``build/pitta_mpa/8_4_route_fix.odb``, run 041's partition views) and runs the final stage and sign-off again on its output. Everything before the fix stage is run 043's and kept its keys.

Cause
-----

Run 043's sign-off failed one item, ``port_skew/func/SS/core_clk``: 62.2 ps against 47.2 ps (5% of the 943.3 ps period), 65 of 1,223 port registers outside the window. The offsets were read from that run's own sign-off output (each clock pin's arrival in ``timing/func/SS/sta.tsv``, the port registers that its ``clocks`` check listed, and the mean of all 9,192 ``core_clk`` registers, 649.3 ps):

- 63 registers were early, from -47.2 to -60.0 ps: 43 ``u_axi_read.beat_data`` bits, 5 ``spare_beat_data`` bits, 14 ``u_cmd_decoder.command_word`` bits and the core reset bridge's first stage. They sit on eleven leaf nets of the register tree beside the south (AXI) and west (command) pins, and on one net of a single buffer that reaches ``command_word[6]``. The port registers as a whole come early (their mean is 622.1 ps), while the gated fill-buffer trees, over half the registers, come late.
- 2 registers were late, at +62.0 and +62.2 ps: ``g_entry[1].data[442]`` and ``data[186]`` in fill buffer 2, the first register of scan chain 13 and the last of chain 12. Both hang on the tree of split copy 5 of that entry's clock gate, whose 36 registers all arrive 60.5 to 64.5 ps after the mean; copy 4 of the same gate, with the same enable, arrives at +11.4 to +14.3 ps about 8 um away.

At the typical corner the late register read 47.0 ps, 0.2 ps inside the window. The rounds' port skew step, which delayed whole branches of up to 377 registers, had put 1,137 hold buffers beside the AXI pins in run 043 and was turned off.

Change
------

``flow/scripts/top_port_skew.tcl`` (``make port-skew-top``, stage ``8_5_port_skew``, commit ``796f2c0``) reads the fix stage's database with parasitics extracted in a session of its own and aims 5 ps inside the window:

- each leaf whose port registers come early gets, for its buffer, the first master in the order BUFx12f to BUFx2, SLVT, LVT, RVT within a size, that brings them into the aim without a clock pin slew above the tree's worst (57.2 ps); where none does, a delay cell goes in front of the early registers alone, and its master is chosen the same way;
- each late register moves to the nearest leaf of another copy of its clock gate (the same master, enable and test enable) whose registers lie inside half the aim;
- three passes at most, since a weaker leaf buffer loads its branch less and its neighbours come earlier;
- hold by delay cells in front of each endpoint below 2 ps (five at most), then only the changed nets and their neighbours are routed again, as in the rounds.

The shared steps (legalization among locked cells, changed nets and their neighbours, fill) are in ``flow/scripts/top_eco.tcl``. The final stage reads the new stage's output.

Stage
-----

``make port-skew-top NUM_CORES=10``::

    port skew: core_clk, 1223 port registers from -60.0 to +62.2 ps of the mean, window 47.2 ps
    port skew: core_clk pass 1, 14 early leaves, 2 late registers
    port skew: clkbuf_leaf_148_core_clk_regs BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R, 16 port registers now -41.9 to -28.2 ps
    port skew: clkbuf_leaf_82_core_clk_regs BUFx12f_ASAP7_75t_L -> BUFx12_ASAP7_75t_R, 5 port registers now -36.1 to -24.1 ps
    port skew: u_distributor.g_partition[2].u_fill_buffer.g_entry[1].data[442]$_DFF_P_/CLK from ..._gated_clk_split_5 to ..._gated_clk_split_4, its buffer 8.1 um away, now +6.3 to +12.3 ps
    port skew: core_clk pass 2, 3 early leaves, 0 late registers
    port skew: no master of clock_reach_9 brings clock_reach_9_net into the aim, a delay cell in front of 1 registers
    port skew: core_clk, 1223 port registers from -41.9 to +37.4 ps of the mean after the changes
    port skew: 16 leaf masters swapped, 1 delay cells, 2 registers moved
    hold fix: u_distributor.g_partition[2].u_fill_buffer.g_entry[1].data[452]$_DFF_P_/SI behind 4 delay cells, hold 2.8 ps, setup 753.1 ps
    hold fix: 6 delay cells
    slack hold_fix slow: setup 5.5 ps (TNS 0.0), hold 9.3 ps (TNS 0.0)
    slack hold_fix fast: setup 180.5 ps (TNS 0.0), hold 2.6 ps (TNS 0.0)
    8_5_port_skew: 19 nets changed, 481 nets beside them and 11 new, moved or resized cells routed again
    8_5_port_skew: 0 violations after detailed routing

Twelve of the sixteen swaps changed only the threshold voltage (LVT to RVT, about 14 ps at the slow corner on a leaf of 16 registers), which keeps every shape; four went to BUFx12 or BUFx4. The offsets above are the stage's own, with no wire on the nets whose pins it changed. The moved register ``data[442]`` launches scan chain 13's next bit (``data[452]/SI``) about 40 ps earlier, which took four delay cells. The detailed route of the changed nets went from 2,909 violations to 0 in 24 minutes on 10 threads (26 GB peak). The first attempt routed; no pin without an access point was met.

Final stage (``make final-top``)::

    slack final slow: setup 1.8 ps (TNS 0.0), hold 3.1 ps (TNS 0.0)
    slack final fast: setup 178.9 ps (TNS 0.0), hold 0.3 ps (TNS 0.0)
    timing final fab_clk: worst slack 83.8 ps, TNS 0.0 ps, 0 failing endpoints
    clock final core_clk slow: 9199 registers, insertion 407.8 to 806.4 ps, mean 698.6 ps, skew 398.6 ps
    electrical final: 0 slew, capacitance or fanout violations
    cells: 53942, 7391.8 um2

The worst setup path is run 043's, ``vtx0_ready`` into ``u_partition0``, now +1.8 ps against +5.5 ps. Its input delay counts from the register nearest the mean clock arrival (700.5 ps here), and the mean moved from 697.6 to 698.6 ps with the delayed leaves; run 043's path was not kept, so the share of the reference register's own move is not known.

Checks on the final database
----------------------------

``make flat-timing`` (16:52 to 17:02; the final stage's key was current, so make rebuilt nothing): ``FLAT TIMING PASS`` in all four sessions. Mode func: setup +3.1 ps at the slow corner (``vtx0_ready`` into ``u_partition0``'s vertex port), hold +3.4 ps at the slow corner and +0.3 ps at the fast one; each link's worst path at the slow corner: fill setup +15.1 ps, vertex setup +3.1 ps, raster setup +84.8 ps, pass-through +83.1 ps, reset +199.2 ps. Mode shift: hold +3.4 ps (slow) and +0.3 ps (fast), setup over 6.3 ns.

``make scan-shift-top``: ``SCAN SHIFT PASS: 68 chains``, the longest 459 flops.

``make check-floorplan-routed``: the top's half passes (``check_floorplan: PASS``: channels 6.048 um, 'SRAM pins face walker', spare reach 23.6 um, spare share 2.87%, SLVT 6.2%); the partition's half fails on utilization, 54.6%, as listed in ``signoff/pending``, so the target fails.

Sign-off
--------

``signoff run signoff/pitta_mpa.toml -j 8 --record`` at commit ``796f2c0`` (16:50 to 18:24): ``SIGNOFF PASS pitta_mpa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``::

    port_skew/func/SS/core_clk  pass 0.043286 ns (at most 0.047165), u_axi_read.beat_data[437]$_DFF_P_/CLK at 0.6067, mean 0.65; 0 of 1223 port registers over
    port_skew/func/TT/core_clk  pass 0.036524 ns (at most 0.047165), ...g_partition[1].u_fill_buffer.g_entry[1].data[373]$_DFF_P_/CLK at 0.5155, mean 0.4789
    port_skew/func/FF/core_clk  pass 0.034269 ns (at most 0.047165)
    slew/func/TT                pass 53.001 ps (at most 60)
    setup/func/SS               pass 0.003578 ns (at least 0), vtx0_ready to u_partition0/vtx_ready
    hold/func/FF                pass 0.000264 ns (at least 0), u_list_walker.list_remaining_upper_less[15]$_DFF_P_/QN to u_list_walker.list_remaining_upper_less[13]$_DFF_P_/SI
    drop/VDD                    pass 0.313 % (at most 1)
    drop/VSS                    pass 0.59829 % (at most 1)
    total                       pass 164.9 mW on the run test=workload,case=workload, mode func, corner TT

DRC, LVS, routing, electrical, the 24 gate-level runs, bench, mutants and coverage pass. The hold slack at the fast corner is 0.3 ps, on a scan path inside the list walker (``list_remaining_upper_less[15]`` to ``[13]``); run 043's sign-off read +2.0 ps as its worst hold. This margin is thin, and flat timing reads the same +0.3 ps. A first ``signoff run --only slack,clocks`` on the same database (``build/signoff/top_quick``) read the same setup and hold and was stopped during its clocks check. The respin top's sign-off run started beside this one was killed (make reported 'Killed' after its grid check) while this run's own process held 12 GB and six view sessions held 2.3 GB each on the 47 GB machine, and was run again alone; see the README.

The top's views (``make views-top``, three single-thread sessions) took 68 minutes.

Respin top
----------

``make respin-top`` streamed run 044's top DEF again with the respin partition's GDS: ``layer_xor.py: PASS, every layer through M1 is identical``. ``make views-respin-top`` (64 minutes) and ``make signoff-respin-top SIGNOFF_CORES=11`` at commit ``92e50a2`` (18:25 to 19:37, alone on the machine but for the views): ``SIGNOFF PASS pitta_mpa-respin: 30 passed; not applicable: antenna, rebuilt, faults, record``. The frozen check finds no change in ports, netlist, clock tree, placement, pins, outline and each layer from V0 to M7; port skew 43.3 ps, setup +4.4 ps, hold +0.3 ps, IR 0.31% / 0.60%, 164.9 mW; the 24 gate-level runs on the respin RTL's cases (the three one-cycle core resets and ``reset_credit`` among them) pass on the synthesized and final netlists. ``make handoff`` and ``make handoff-respin`` then gathered both revisions' views in ``build/handoff``.
