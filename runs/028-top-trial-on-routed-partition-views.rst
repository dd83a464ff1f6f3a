Top trial to global route on views of run 025's routed partition
=================================================================

This trial built the top from its floorplan through global route on abstract views written from run 025's ``8_route.odb`` (the partition's detailed route, before any routed repair) into ``build/views_route``. The views were written by a copy of ``flow/scripts/abstract_partition.tcl`` that reads ``8_route.odb`` and ``8_route.spef`` in place of the final database, run outside make, so the trial is a guide to the top's state on the new partition and not a result. It ran ``make TOP_BUILD=build/top_trial TOP_VIEWS_BUILD=build/views_route global-route-top NUM_CORES=3``; the stage keys through the clock tree matched the scripts of commit ``99cc8e5``, and global route ran there.

Results
-------

.. list-table:: Top stages, slow corner setup and fast corner hold
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Electrical
   * - Clock tree
     - -1.3 ps
     - +0.6 ps
     - 8 slew violations
   * - Global route, before repair
     - -313.6 ps
     - -101.5 ps
     - not reported
   * - Global route, after its repair rounds
     - +11.5 ps (``core_clk``), +20.3 ps (``fab_clk``)
     - -5.3 ps (TNS -6.5 ps)
     - 18 slew violations

Global routing ended without overflow after 24 extra iterations, with at most 15.95% use on any layer before them and a wire length of 600,956 um over 40,245 nets. The stage took 49 minutes on 3 threads.

Of the 18 slew violations left, 16 are on the inputs of the top's ``clock_reach_*`` buffers (398 to 448 ps against 320 ps, worst ``clock_reach_28/A`` at 448.5 ps), and one is the repeater ``wire5151``. The clock reach buffers hang on long clock nets that the tree leaves, so the top's clock tree has to reach them with buffers of its own, as the partition's far sinks now do. The trial was not routed in detail.
