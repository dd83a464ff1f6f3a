Top laid out again for fill buffers of three beats
==================================================

This run lays out the top from synthesis for the RTL of commit ``ab5da17``, in which each fill buffer holds three beats instead of two, on run 041's partition views. The partition's RTL did not change.

Cause
-----

Each fill buffer passes a beat on as two 256-bit words, half a beat a cycle, and held two beats. The return path passes the beat at the head of its queue only when that beat's fill buffer has room, and every later beat waits behind it. The walker spaces each partition's 2-beat bursts at half a beat a cycle as it issues them, but nothing keeps that spacing on the way back: bursts issued close behind an 8-beat list burst, or returned after reads that took longer, come back back to back, and the second burst of one partition then waits for room while the whole read channel waits with it.

The new bench run ``page_end`` (case ``page_end_list``: 300 fully surviving meshlets that share one index block and one vertex list, the list starting at entry 62 of a 4 KB page, 16 cycles of read latency) shows it::

    RTL of commit 990c380:  FIGURE page_end_cycles_per_meshlet 17.14
                            BENCH FAIL page_end cycle 5567: 17.14 cycles a meshlet with the list starting near a page end, above the goal of 16.25
    RTL of commit ab5da17:  FIGURE page_end_cycles_per_meshlet 16.00
                            BENCH PASS

Trials on copies of the RTL, with the buffer depth as a parameter:

.. list-table::
   :header-rows: 1

   * - Runs (four contexts unless stated)
     - 2 beats
     - 3 beats
     - 4 beats
   * - List at entry 62 / 63, 16 cycles, one shared index block
     - 17.14 / 16.81
     - 16.00 / 16.00
     - 16.00 / 16.00
   * - Two contexts, list at entry 62 / 63, 1 cycle
     - 20.61 / 21.84
     - 16.09 / 16.07
     - 16.01 / 16.03
   * - 64 lists of 300 meshlets at every entry of a page, fixed latency 1 to 136 cycles (768 runs)
     - not run
     - 16.08 at most
     - 16.08 at most
   * - The same 64 lists, latency drawn per burst from 1-128, 16-64, 64-128, 100-128 and 1-16 cycles, 0, 20 or 40 first reads at 1 to 40 cycles (960 runs each)
     - 17.10 at most, 25 runs above 16.25
     - 16.15 at most
     - 16.15 at most
   * - 32 lists of 1,000 meshlets, 128 cycles or 64-128 / 100-128 per burst, 10 to 80 first reads at 1 to 40 cycles (384 runs each)
     - 16.88 at most, 2 runs above 16.25
     - 16.06 at most
     - 16.07 at most

Three beats take two back-to-back bursts of one partition without a wait and cost half the flops of four, so the buffer holds three. A probe in a scratch copy counted the cycles in which a fill buffer held a meshlet's first beat while its header had not arrived: at most one in each run above, so the header lane, which reads headers in order into one register per partition, is left as it is.

The room for a beat is now a register of its own (``full``, held to the count by an assertion). On the first placement of this RTL the worst path ran from a fill buffer's count through the compare, the return path and the read master's beat register enables (-9.6 ps); the flag takes the compare off it.

Scan chains
-----------

The third beat adds 517 flops to each fill buffer. ``TOP_SCAN_CHAINS`` goes from 20 to 24, and ``scan_in`` and ``scan_out`` from 68 to 72 bits. The package change reran the partition's synthesis, which wrote the same netlist, so every later stage of the partition kept its key. ``signoff run signoff/mpa_partition.toml --record`` gave SIGNOFF PASS (28 checks) and ``make signoff-respin-partition`` SIGNOFF PASS for ``mpa_partition-respin`` (29 checks) on this RTL.

Placement
---------

Three placements were made before the one this run keeps:

* Routability-driven, as in run 042: -103.8 ps at detailed placement. Partition 0's fill buffer entries stood by the read master at the centre (median x 270 um) and its fill register under the partition's pins (x 58 um), so 210 um of wire with six repeaters lay on the path from ``read_index`` through the word select into ``fill_data``. Wire length alone favours that place, since the 512-bit beat bus reaches all four buffers.
* Timing-driven (commit ``f77f044``). The placer's own repair keeps no buffer: a first try kept buffers on the ``scan_in`` port nets, and the stage stopped where it joins the partition chains to the ports (``FAIL place: u_partition0/scan_in[0] is not on scan_in[24]``). Partition 0's entries moved to median x 231 um and partition 3's to 430 um, and detailed placement read +4.3 ps (core_clk), +89.2 ps (fab_clk), 48,571 cells, 7,422.8 um2. Its clock tree stage read setup -1.0 ps and hold +2.7 ps, with 226 slew violations on the enable nets of the split entry and header clock gates (up to 743 ps; 68 in run 044), left to the global route stage's repair. Its global route, however, was stopped after 59 of its 100 extra iterations (70 minutes; run 044 needed 25). A global route of three iterations on its placed database, in a scratch session, left 12,052 overflow (M4 7,811, M2 2,416), nearly all in the columns of the mask SRAM (x 272 to 289 um) and the low descriptor SRAM (x 361 to 378 um), over the strip's full height: each buffer's entries spread across an SRAM's span, so the beat bus and the fill words both crossed it, and only the upper layers pass over an SRAM.
* With a fence for each buffer's entries, header register and their clock gates (40 um wide, at half density), west of the mask SRAM for partitions 0 and 1 and east of the low descriptor SRAM for partitions 2 and 3, placed by hand in a scratch copy of the stage: -31.0 ps at detailed placement (partition 2's ``count`` through the word select into ``fill_data``), and 2,198 overflow after the same three-iteration route.

The fences went into the stage (commit ``a194ea8``, ``ENTRY_FENCE_*``): the inner boxes 8 um from their SRAM, the outer boxes midway between the inner box and their partition's fill pins, each 8 um below the fill fences.

Placement with the entry fences (commit ``a194ea8``)::

    timing detailed_placement core_clk: worst slack -0.2 ps, TNS -0.2 ps, 1 failing endpoints
    cells: 47622, 7342.6 um2, 1372 spares (204.3 um2), SLVT 7.5%

Its clock tree stage read setup +11.8 ps and hold -2.4 ps (169 electrical violations, nearly all on the split entry clock gates' enable nets), and its global route had no overflow after 21 extra iterations, setup -3.5 ps on one endpoint (a core reset bridge copy's ``port_open`` from ``core_rst_n``) and hold +5.4 ps. ``make check-floorplan-top`` on its placement then failed twice::

    FAIL SRAM pins face walker        2 facing away                      toward u_list_walker.* (x 167 um)
    FAIL spare reach                  27.3 um at 244, 94                 at most 25 um

The walker, left to the placer since run 038, stood west of the mask and high descriptor SRAMs, whose pins face east (run 044's walker centre was at x 327 um). Legalization had moved the spare groups that the grid put inside the entry fences out of them. Every other item passed, the 72 scan chains of at most 469 flops among them. The detailed route started on that global route was stopped in its first iteration, and commit ``d850a2c`` made two changes to the placement stage:

* a spare cell that the grid puts inside a fence joins the fence's group, so that legalization keeps it there (98 spare cells);
* the walker fence is back (30 um wide, from 45 um up, between the mask and low descriptor SRAMs). Run 038 had left it out for its cost on the paths from ``fill_ready`` to the fill buffers' clock gates, which the RTL no longer has.

Placement kept by this run::

    fence: entry_fence_0, 1875 instances in 129.7 to 169.7 by 51.7 to 86.0 um
    fence: entry_fence_1, 1875 instances in 224.6 to 264.6 by 51.7 to 86.0 um
    fence: entry_fence_2, 1875 instances in 385.9 to 425.9 by 51.7 to 86.0 um
    fence: entry_fence_3, 1875 instances in 452.7 to 492.7 by 51.7 to 86.0 um
    fence: walker_fence, 611 instances in 310.2 to 340.2 by 45.0 to 59.9 um
    spares: 98 spare cells inside fences joined them
    scan: 11252 top flops in 24 chains of up to 469
    timing detailed_placement core_clk: worst slack 37.7 ps, TNS 0.0 ps, 0 failing endpoints
    timing detailed_placement fab_clk: worst slack 88.5 ps, TNS 0.0 ps, 0 failing endpoints
    cells: 47648, 7371.8 um2, 1372 spares (204.3 um2), SLVT 7.5%

``make check-floorplan-top`` on it: PASS ('SRAM pins face walker' toward the walker at x 325 um, 'spare reach' 23.6 um, 72 scan chains stitched, each at most 500 flops on one clock).

Clock tree
----------

::

    clock tree: 172 clock gate copies
    slack cts slow: setup 13.9 ps (TNS 0.0), hold 11.6 ps (TNS 0.0)
    slack cts fast: setup 185.0 ps (TNS 0.0), hold -17.6 ps (TNS -78.6)
    electrical cts: 170 slew, capacitance or fanout violations
    cells: 53256, 8134.1 um2

The 170 electrical violations (68 in run 044) are nearly all on the enable nets of the split entry and header clock gates (up to 603 ps of slew), which the three-beat entries multiply; the global route stage's repair rounds take them and the hold misses.

Global route
------------

::

    [INFO GRT-0096] Final congestion report:
    Total         10513147       1466711           13.95%             0 /  0 /  0
    slack routed slow: setup -59.1 ps (TNS -3026.8), hold 2.1 ps (TNS 0.0)
    slack rebalanced slow: setup -117.1 ps (TNS -4322.7), hold 0.6 ps (TNS 0.0)
    slack rebalanced fast: setup -91.8 ps (TNS -164.3), hold -14.9 ps (TNS -1471.6)
    slack global_route slow: setup 10.3 ps (TNS 0.0), hold 10.7 ps (TNS 0.0)
    slack global_route fast: setup 147.9 ps (TNS 0.0), hold -0.3 ps (TNS -0.3)
    timing global_route fab_clk: worst slack 78.4 ps, TNS 0.0 ps, 0 failing endpoints
    electrical global_route: 0 slew, capacitance or fanout violations
    cells: 54468, 8251.7 um2

No overflow after 20 extra iterations (run 044: 25), 14.0% of the routing resources used, M6 the fullest at 22.5%; 1,833 s for the stage on 10 threads. The worst setup path is partition 1's ``read_index`` through the word select into ``fill_data`` (+10.3 ps). One hold endpoint reads -0.3 ps at the fast corner, which the routed rounds repair on extracted parasitics. The detailed route, the rounds, the fix and port skew stages and the final stage were started from this database with ``make final-top NUM_CORES=14``.

``doc/images/top_placed.png`` is this run's global route database with run 041's partition in its four places (``scripts/placement_picture.py``, 1,200 pixels wide): the four entry fences stand below the partitions, two on each side of the SRAMs, and the walker, read master and return path between the SRAMs.

Detailed route
--------------

``make final-top NUM_CORES=14`` started the detailed route at 01:55 UTC. After its first five iterations it had 43,606, 15,254, 11,816, 3,329 and 1,641 violations (run 042's detailed route had 16,099 after its first iteration and 26 after its fifth), and it was still running at this record's last commit. The routed rounds, the fix stage, the port skew stage, the final stage and every check on the final database have not run on this run yet.
