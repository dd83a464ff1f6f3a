Top rebuilt, routed and repaired
================================

These runs built the top again from its floorplan on the views of run 018's routed partition, routed it in detail, and repaired it on the routed database. You repeat them with ``make final-top TOP_VIEWS_BUILD=build/views_018``, where ``build/views_018`` holds the views that ``make abstract-partition`` wrote from run 018 (the top's keys hash the views, so the partition's later views would start it again from the floorplan). The database is ``build/pitta_mpa/final.odb``.

Scan tour and global route
--------------------------

The spare flops beside and above the partitions form one tour, which used to end chain 15 at the east end strip, 420 um from ``scan_out[15]`` (-27.7 ps in run 016). The tour now goes inside a chain, where it adds the least wire with branch flops of that chain on both sides, so its long links are timed at the shift clock only::

    scan: tour inserted forward at place 7540, -57.3 um of added links

The first global route stopped in the clock rebalancing on a delay cell's net::

    [ERROR GRT-0183] Net clock_u_partition1_core_clk_delay_7_net4112: heap underflow during 3D maze routing.

The stage now takes the non-default rules off the clock nets first (127 nets), and the next run routed without overflow.

Detailed route
--------------

The detailed route ended without a violation after 12 iterations (21,609, 4,735, 3,363, 275 and then under 50) in 51 minutes on 8 threads, with 508,440 um of wire. The fill placed 1,866,498 filler cells, since the top's rows are mostly empty.

Extracted, the routed top missed its clock targets at the partition pins. The repeater chains came out slower than the global route's estimate, by more than the register trees, so every partition pin was late::

    clock final core_clk u_partition1 slow: pin 308.9 ps, insertion 255.0 ps, registers 526.2 ps, error +37.6 ps
    clock final fab_clk u_partition0 slow: pin 328.0 ps, insertion 61.0 ps, registers 324.7 ps, error +64.3 ps

That cost setup from the partitions' outputs (``u_partition0/fill_ready`` to ``u_axi_read``, -25.7 ps) and hold into them (``fab_in[48]`` to ``u_partition0``, -30.6 ps at the fast corner). The drivers of the partitions' fill pins stand up to 200 um from them, and 304 pins broke the 320 ps slew limit (60 fF on an INVx2).

Routed repair
-------------

The repair stage (``flow/scripts/top_route_eco.tcl``) reads the parasitics extracted in a session of their own. It puts delay cells in front of each register tree's root until the latest partition pin is within the tolerance (2 on ``core_clk``, 4 on ``fab_clk``), repairs slew (54 buffers, 144 cells resized) and then setup by sizing alone, and hold (453 buffers). Routing only the changed nets stopped with a pin that had no access point::

    [ERROR DRT-1231] Pin u_distributor.g_partition\[3\].u_fill_buffer.g_entry\[1\].data\[113\]$_DFF_P_/D does not have access point

The stage now routes every net again in detail from the global route.

The full route after repair ended without a violation after 9 iterations (21,540, 4,427, 3,464, 309 and then under 50), and the stage took 47 minutes on 8 threads.

.. list-table:: Top, OpenROAD's figures with the project's extraction
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow / fast
     - Slew, capacitance and fanout violations
     - Cells, area
   * - Global route
     - +11.1 ps
     - +15.1 / +5.3 ps
     - 0
     - 46,610, 6,031.4 um2
   * - Detailed route, extracted
     - -25.7 ps (43 endpoints)
     - -30.1 / -30.6 ps
     - 304
     - 46,610, 6,031.4 um2
   * - Routed repair, extracted
     - -87.3 ps (1 endpoint)
     - +7.9 / +0.2 ps
     - 92
     - 47,123, 6,071.0 um2

The repair brought every partition clock pin within 20 ps of its target at both corners. Its slew pass left one path worse than before: the repeater ``wire8057`` went in on an estimated wire, and the net into it came out long (26.7 fF, 424 ps of slew), so the path from ``u_distributor.g_partition[1].u_fill_buffer.upper_half`` to ``fill_data[254]`` misses by 87.3 ps. A second round on the repaired routes, as in the partition's stage, is the next step.

The final stage's clock report (``scripts/clock_report.tcl``, which counts the top's registers and the partition pins apart from sign-off's figures) gives the spread of the top's own registers, which stand up to 650 um apart::

    clock final core_clk slow: 7887 registers, insertion 314.6 to 707.3 ps, mean 604.5 ps, skew 392.8 ps
    clock final fab_clk slow: 15 registers, insertion 336.6 to 506.7 ps, mean 401.7 ps, skew 170.1 ps
    clock final fab_clk u_partition3 slow: pin 314.2 ps, insertion 61.0 ps, registers 395.0 ps, error -19.8 ps

Not checked
-----------

The stage's own figures are OpenROAD's, with the views of run 018. Sign-off's figures, with the partition's views after run 020, are those of run 022.
