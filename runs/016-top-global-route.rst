Top global route
================

These runs routed the top globally on M2 to M7, from the partition's views of its routed database (``build/views``). You repeat the last of them with ``make global-route-top TOP_VIEWS_BUILD=build/views``. The database is ``build/pitta_mpa/7_global_route.odb``. The views and the typical-only SRAM models make every timing figure an estimate.

Overflow
--------

The first attempt, on the clock tree of run 015 with the stock adjustment of 0.25, ran 66 of the router's extra iterations without clearing its overflow and then started them again after it had dropped a clock net's non-default rule. It was stopped. A trial with five iterations showed where the overflow was::

    M3             1997637        199192            9.97%             0 /  1 / 160
    M6             1075314        168559           15.68%             2 /  0 / 180
    Total          8884103        910357           10.25%             9 /  2 / 484

The M3 overflow was one net, a scan link from a spare flop in the north strip to a fill buffer register in the south strip, whose route crossed ``u_partition0``, where the top has only M7. The branch order of run 015 linked the spare flops in the end strips, channels and north strip by bands, across the partitions. They now follow the last branch as one tour: up the west end strip, along the north strip with a detour down each channel, and down the east end strip. The rest of the overflow lay beside the mask SRAM and in the gap under the partitions, although the top's wires take only 8% of the tracks. With an adjustment of 0.10 the trial's M2, M4 and M6 overflow fell from 52, 88 and 180 to 8, 3 and 0, and the stage now routes with 0.10. The next run routed without overflow after 11 extra iterations::

    Total         10636294        877728            8.25%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 574495 um

Timing
------

That run repaired to -69.7 ps on the four ``vtxK_ready`` ports into the partitions, and left 103 slew violations::

    timing global_route core_clk: worst slack -69.7 ps, TNS -248.9 ps, 4 failing endpoints
         -69.7 ps  vtx0_ready -> u_partition0/vtx_ready
    electrical global_route: 103 slew, capacitance or fanout violations

The port budgets count from one register's clock arrival, the one nearest the mean when the constraints are read. The stage had read them with placement's estimate, and with routed wires that register was clocked at 710.1 ps at the slow corner, against a mean of 637.6 ps. The stage now reads the constraints with the clocks propagated only once the routes exist. It then trims the partition pins again with the routed wires, which took four delay cells on ``core_clk`` and two on ``fab_clk``::

    clock routed core_clk u_partition0 slow: pin 331.3 ps, insertion 287.9 ps, registers 637.6 ps, error -18.4 ps
    clock routed core_clk u_partition0 fast: pin 201.2 ps, insertion 189.7 ps, registers 363.8 ps, error +27.1 ps

The slew violations were drivers of the partitions' fill pins, which ``repair_design`` leaves as in placement. The repair rounds now upsize them (129 drivers). In its second round ``repair_design`` stopped on a net whose incremental route was incomplete::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_33111_/Y' and net 'route_data\[25\]' at grid (291555, 45315): found route to 2 pins, expected 5

The rounds now report that and go on. Buffer insertion in this stage also stopped once on a floating point exception in the detailed placer, which the stage avoids by legalizing before the first insertion.

.. list-table::
   :header-rows: 1

   * - Figure
     - Constraints read before routing
     - Read after routing, pins trimmed, drivers upsized
     - The same, SRAMs on the M4 tracks (adopted)
   * - Overflow
     - 0
     - 0
     - 0
   * - Setup, slow corner
     - -69.7 ps (TNS -248.9 ps)
     - -25.8 ps (TNS -90.2 ps)
     - -27.7 ps (TNS -29.4 ps)
   * - Hold, slow and fast corners
     - +20.2 ps, +5.4 ps
     - +8.4 ps, +5.1 ps
     - +8.6 ps, 0.0 ps
   * - Slew, capacitance and fanout violations
     - 103
     - 0
     - 0
   * - Cells, area
     - 47,686, 6,127 um2
     - 47,454, 6,111 um2
     - 47,255, 6,081 um2

The second run failed on five endpoints: the four ``vtxK_ready`` ports (-10.6 to -25.1 ps) and the end of chain 15, where the tour of spare flops ends at the east end strip, 420 um from ``scan_out[15]`` (-25.8 ps against its 30% budget). The adopted run, rebuilt from the floorplan after the SRAMs moved up six rows (run 019), keeps only ``vtx3_ready`` at -1.7 ps and ``scan_out[15]`` at -27.7 ps, with a wirelength of 570,780 um. The chain's tour should end near its port, which is not done yet.

Not checked
-----------

The shift mode was not timed, and no antenna rule applies (the ASAP7 technology LEF states none).
