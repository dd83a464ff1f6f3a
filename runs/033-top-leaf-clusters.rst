Top clock leaves in smaller clusters
====================================

Run 032 left hold misses of up to -110 ps at global route, on scan links between fill-buffer registers behind one clock gate. This run traced them to the leaf nets of the clock tree, rebuilt the top's tree with smaller leaf clusters (``CTS_CLUSTER_SIZE`` 16 and ``CTS_CLUSTER_DIAMETER`` 25 um, the partition's values, in place of 24 and 40) and routed it globally again (``make global-route-top``, 8 threads, then ``make route-top``, 10 threads).

Cause
-----

A diagnostic session on run 032's clock tree database timed the link ``g_entry[0].data[62]`` to ``data[63]`` in partition 0's fill buffer twice. With placement estimates the capture clock arrives 37 ps after the launch clock and hold is met by 16.2 ps. After global routing the same clock pin sees a slew of 357.7 ps and 119 ps of wire delay on its leaf net::

     24   51.9   15.6   19.9  314.3 ^ clkbuf_leaf_16_..._u_entry_gate.gated_clk/Y (BUFx12f_ASAP7_75t_L)
               357.7  119.0  433.3 ^ u_distributor.g_partition[0].u_fill_buffer.g_entry[0].data[63]$_DFF_P_/CLK
                            -110.2   slack (VIOLATED)

That leaf buffer stands at x = 271 um and drives 24 registers in two groups, at 247 to 259 um and at 290 to 302 um, 55 um in all. Its route guides run the net on M2 and M3 between the registers of each group. The global router applies the clock layer range (``MIN_CLK_ROUTING_LAYER`` M4) only to clock nets that reach no register, so leaf nets are routed like signals on the lower, more resistive layers, while the tree was built and timed with M5's resistance. A leaf that spans two groups far apart then gets a long M2 and M3 chain. The partition builds its leaves with clusters of 16 and 25 um, and its tree routed with 81.6 ps of skew in run 031.

Results
-------

.. list-table:: Top, slow corner setup and fast corner hold
   :header-rows: 1

   * - Stage
     - Run 032 (clusters 24, 40 um)
     - This run (clusters 16, 25 um)
   * - Clock tree
     - -18.1 ps / +0.6 ps, 47,339 cells
     - -3.9 ps / -0.3 ps, 47,323 cells
   * - Global route, before repair
     - not recorded
     - -470.3 ps / -196.8 ps
   * - Global route, end of stage
     - -21.8 ps / +3.3 ps, 2 slew violations, 49,702 cells
     - +10.2 ps (``fab_clk`` +37.9 ps) / +6.0 ps, 2 slew violations, 49,263 cells
   * - Hold buffers in the first round
     - not recorded
     - 930

The built tree reads ``core_clk`` insertion from 176.1 to 481.9 ps at the fast corner (305.9 ps of spread across the whole top, against 349.0 ps for run 032's tree read the same way). Global routing still moves the timing far from the tree's estimate (-470.3 ps setup and -196.8 ps hold before the first repair), so the leaf nets' layers remain the larger part of the problem. The two slew violations left are on inputs of leaf buffers (``clkbuf_leaf_32_core_clk_regs/A`` at 441.6 ps, ``clkbuf_leaf_24_core_clk_regs/A`` at 320.9 ps, limit 320 ps).

The crowding at the AXI read inputs is little changed. The 30 by 10 um corner at x = 290 to 320 um on the south edge holds 1,749 cells with 186.3 um2 of cell area (run 032: 1,870 cells, 196 um2), 691 of them hold buffers.

Detailed route
--------------

The detailed route (``make route-top``, 10 threads) converged far faster than run 032's::

    this run   16913 4429 3182 239 20 13 13 8 8 8 8 7 7 7 7 ...
    run 032    17601 5129 4287 942 662 588 387 370 320 266 175 ...

It stood at 7 violations from the 12th iteration on. The report of the 40th iteration lists them: six are M6 spacing between a pass-through net and a VSS strap at the partitions' edges, where the bus leaves a partition's pin into a channel or the east end strip, and one is M2 spacing at a pin of the SRAM ``u_entry_buffer.u_mask_ram``::

    Metal Spacing  net:fab_chain\[397\] net:VSS   (322.3980, 113.5680) - (322.4030, 113.6160) on Layer M6
    Metal Spacing  net:fab_chain\[397\] net:VSS   (328.1640, 113.5680) - (328.1810, 113.6160) on Layer M6
    Metal Spacing  net:fab_chain\[973\] net:VSS   (645.5470, 113.5680) - (645.5640, 113.6160) on Layer M6
    Metal Spacing  inst:u_entry_buffer.u_mask_ram.u_ram net:net4550   (289.3120, 56.3040) - (289.3270, 56.3220) on Layer M2

Only four of the bus's nets show it (``fab_chain[397]``, ``[508]``, ``[973]`` and ``[1084]``), at two heights (113.57 and 130.85 um), on both edges of the channel between partitions 1 and 2 and at the east edge of partition 3. The cause, the top's M6 straps against the bus wire where it meets the partition pin, was not traced further in this run.

Not done
--------

- The detailed route's end (the stage fails on any violation left after its last iteration) is not part of this record.
- The leaf nets' layers are not fixed. Routing the leaf nets on M4 and above, or timing the tree with the resistance of the layers that the leaves get, comes next, and then the AXI read inputs' hold budget, with the input registers clocked earlier within the 47 ps port skew limit.
- No routed repair, final stage, sign-off run, flat timing or top scan shift on this database.
