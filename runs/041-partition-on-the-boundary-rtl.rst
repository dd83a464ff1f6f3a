Partition laid out again for the boundary RTL
=============================================

Commit ``fa70eb0`` changed the top's RTL to mend three faults, each shown by a run that fails on the RTL before it:

* ``reset_credit``: a raster credit sampled one edge after a core reset starts was counted while the partition still ran, and ``mpa_raster_port`` stopped the simulation at edge P + 2 (``raster credit count out of range``). Each reset bridge copy now also registers the reset pin, and the top ANDs each ``rasK_credit`` with it (closed from P + 1, open from R + 1, so a credit at R + 3 counts) and each ``vtxK_ready`` with the port-open copy that already closes ``vtxK_valid``.
* ``read_rate``: the return path spent two cycles of its single lane on each meshlet's header, and a culled replay at 4 cycles of read latency ran 15.30 cycles a meshlet (0.850 beats a cycle). Headers now travel beside the beats, and each fill buffer sends the header ahead of its meshlet's first beat: 13.11 cycles a meshlet, 0.992 beats a cycle.
* ``make boundary-check``: ``fill_ready`` reached the entry clock gates of all four fill buffers and the read master's beat registers, and every partition's ``cfg_word`` came from the one configuration register at the west pins. These were the top's failing paths in runs 037 to 039. A fill buffer now admits a beat on the entries it held at the start of the cycle, and each partition gets its own copy of the configuration register. The check failed with 232 findings before the change and passes after it.

The partition's RTL did not change. Its functional constraints changed in their derivation only (``341863d``), which is in the stage keys, and the machine's build folder was empty, so the partition was laid out again from synthesis with ``make final-partition``: to the detailed route on 8 threads, the rounds on 14.

Read-path figures
-----------------

``read_rate`` (``+test=read_rate +case=culled_reads``, 300 meshlets with every triangle culled, so every beat is read and nothing survives) over fixed read latencies, Verilator, cycles a meshlet from the REPLAY word to idle and beats a cycle::

    latency    before (341863d)     after (fa70eb0)
    1          15.28   0.851        13.08   0.994
    4          15.30   0.850        13.11   0.992
    32         15.32   0.849        13.29   0.978
    64         15.53   0.837        13.50   0.963
    128        16.12   0.806        14.25   0.912

The sustained workload (``workload``, 1,024 fully surviving meshlets) at fixed read latencies after the change, the figures behind the context sizing rule of the specification::

    latency   4 contexts      latency   2 contexts
    128       16.00           1         16.19
    130       16.05           4         16.47
    132       16.02           8         16.87
    134       16.15           16        17.87
    136       16.06           32        19.87
    138       16.72           64        23.62
    140       16.02           128       30.88
    142       16.69
    144       16.75
    150       16.46
    160       17.27
    170       18.05

With two contexts at 128 cycles a partition takes 4 x 30.88 = 123.5 cycles a meshlet, so each context is busy for about 247 cycles, the read latency plus about 120.

Layout figures
--------------

Slow-corner setup, ``core_clk`` / ``fab_clk``; fast-corner hold::

    stage             this run               run 040
    placement         +28.1 / +70.6 ps       +28.1 / +70.6 ps
    clock tree        +1.1 / +60.0 ps        +1.1 / +60.0 ps
    global route      +30.0 / +30.3 ps       +30.0 / +30.3 ps
      hold (fast)     -1.7 ps (TNS -2.8)     -1.7 ps (TNS -2.8)

The stages repeat run 040 exactly, as they must from the same netlist and settings. The detailed route ended with 0 violations and no antenna violation (55 min 41 s on 8 threads; run 040: 2,721 s on 10).

First routed round: extracted, setup -8.3 ps at the slow corner and hold +2.9 ps at the fast corner before its repair, as in run 040. Attempt 1 stopped on DRT-1231 at ``g_context\[0\].u_store.g_survive\[12\].bits_q\[2\]$_DFF_P_/SE`` and attempt 2, with that cell moved 8 sites left, at ``u_fill.skid_data_q\[138\]$_DFF_P_/SE``, as in run 040. The rounds now allow five attempts (``db6a3f6``), since a third pin would otherwise end the round.
The third attempt, with both cells moved (the second 8 sites right, both kept by legalization), routed with 0 violations; the round took 1,503 s on 14 threads and read setup +8.7 ps (slow) and hold +2.7 ps (fast) on its own estimates. The second round's extraction found nothing to repair (setup +7.8 ps slow, hold +2.7 ps fast, 75 s), and the spare landings and the final stage followed::

    slack final slow: setup 7.8 ps (TNS 0.0), hold 23.8 ps (TNS 0.0)
    slack final fast: setup 108.7 ps (TNS 0.0), hold 2.7 ps (TNS 0.0)
    timing final fab_clk: worst slack 27.7 ps, TNS 0.0 ps, 0 failing endpoints
    clock final core_clk slow: 4891 registers, insertion 291.0 to 415.4 ps, mean 327.5 ps, skew 124.4 ps
    electrical final: 0 slew, capacitance or fanout violations
    cells: 29370, 4304.5 um2

Run 031's final read +10.3 ps setup (slow) and +2.9 ps hold (fast) at sign-off. ``make abstract-partition NUM_CORES=4`` then wrote the views, each corner in a session of its own (333 s), with a mean register clock latency of 168.9 ps (``core_clk``) and 48.2 ps (``fab_clk``) at the fast corner.

Sign-off
--------

``make signoff-partition`` (``signoff run signoff/mpa_partition.toml -j 4 --record``) on the final database, at commit ``12eb381`` and again at ``0ca8cd8``::

    setup/func/SS | 0.008434 ns (at least 0), vtx_ready to u_vertex_port.vtx_meshlet_id[2]$_DFFE_PP_/D
    hold/func/FF | 0.002684 ns (at least 0), u_fill.write_data[91]$_DFFE_PP_/QN to g_index_buffer[1].u_buffer.u_ram/wd_in[91]
    drop/VDD | 0.188 % (at most 1)
    all | 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
    control | 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS mpa_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Commit ``0ca8cd8`` changed the package (``TOP_SCAN_CHAINS``), which is in the partition's synthesis key. Synthesis ran again and wrote the same netlist, so no later stage ran and the second sign-off run judged the same database. ``make scan-shift-partition`` passes through all 12 chains (5,177 flops, the longest 445) and fails, as it must, on the copy with two scan inputs swapped. ``scripts/check_floorplan.py`` on the final database fails one item, utilization 54.6% (4,305 of 7,886 um2) against 50 +- 2%, as run 031 did (``signoff/pending``).

Respin on this base: ``make respin-partition NUM_CORES=4`` and ``make signoff-respin-partition``::

    slack respin slow: setup 12.1 ps (TNS 0.0), hold 17.7 ps (TNS 0.0)
    slack respin fast: setup 122.3 ps (TNS 0.0), hold 2.7 ps (TNS 0.0)
    electrical respin: 0 slew, capacitance or fanout violations
    layer_xor.py: PASS, every layer through M1 is identical
    SIGNOFF PASS mpa_partition-respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make respin-rtl`` passes all 12 runs on the respin RTL (workload 16.00 cycles a meshlet at a credit latency of 6).
