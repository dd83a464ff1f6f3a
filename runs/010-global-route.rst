Global route
============

The last of these runs is the global route stage as it stands, ``build/mpa_partition/7_global_route.odb``. You repeat it with ``make global-route-partition``. The partition routes on M2 to M6 with the stock adjustment of 0.25 on every layer, and the clock nets on M4 to M6.

Routing
-------

The first pass left a little overflow, and the router's extra iterations removed it::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total          1288532        570113           44.25%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 396351 um

M2 and M3 are the busiest layers at 55% and 54% of their resources, and M5 the emptiest at 27%.

Repair
------

With the routed parasitics the slow corner first missed setup by 234 ps and the fast corner hold by 46.5 ps::

    slack routed slow: setup -234.1 ps (TNS -7668.2), hold -0.2 ps (TNS -0.2)
    slack routed fast: setup -15.8 ps (TNS -163.8), hold -46.5 ps (TNS -598.0)

Routed wire had slowed the edges of 102 nets past the 320 ps slew limit. ``repair_design`` buffered them, after which the worst path, the pass-through register to ``fab_out[42]``, missed by 100.8 ps. ``repair_timing`` closed it with 92 threshold swaps, 10 upsizes and 15 buffers, and hold repair added 71 buffers.

The first run of the stage ended with 38 slew violations, which timing repair had caused after ``repair_design`` ran. A second ``repair_design`` after timing repair cleared them on that tree, but on the tree of run 011 it left 18, and ``fab_clk`` missed setup by 5.7 ps. Until they are routed, the nets that repair changes are estimated from placement, and their routes then differ. The stage now repairs slew and setup again with the new routes, for at most three rounds, and the second round was clean::

    global route round 1: 38 electrical violations, setup -15.7 ps
    global route round 2: 0 electrical violations, setup 13.7 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (tree of run 009)
     - Second ``repair_design`` (tree of run 009)
     - Second ``repair_design`` (tree of run 011)
     - Repair rounds (tree of run 011, adopted)
   * - Overflow
     - 0
     - 0
     - 0
     - 0
   * - ``core_clk`` setup, slow corner
     - +13.8 ps
     - +7.2 ps
     - +9.0 ps
     - +17.2 ps
   * - ``fab_clk`` setup, slow corner
     - +11.7 ps
     - +11.7 ps
     - -5.7 ps
     - +13.7 ps
   * - Hold, slow and fast corners
     - +20.5 ps, +1.8 ps
     - +20.5 ps, -1.1 ps
     - +15.0 ps, +3.8 ps
     - +15.0 ps, +4.6 ps
   * - Slew, capacitance and fanout violations
     - 38
     - 0
     - 18
     - 0
   * - Cell area
     - 4,222 um2
     - 4,231 um2
     - 4,271 um2
     - 4,271 um2
   * - Stage time
     - 690 s
     - 882 s
     - 684 s
     - 810 s

``repair_antennas`` found nothing to repair, since the ASAP7 technology LEF states no antenna rule::

    [INFO ANT-0002] Found 0 net violations.

Global routing took about 2 minutes of each run and pin access about 4. The figures of the first three runs are from the stage's own log. Only the last run's database was routed in detail (run 012).
