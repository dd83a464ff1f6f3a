Top M6 straps pulled back from the pass-through pins
====================================================

Run 033's detailed route held six M6 spacing markers between VSS straps and four pass-through nets, at the partitions' edges. This run shortened those straps and rebuilt the top from its power grid (``make route-top``, 12 threads, commit ``73ac250``).

Cause and fix
-------------

pdngen cuts the top's M6 straps 0.13 to 0.16 um short of each partition. The pass-through pins sit between the partitions' own M6 straps, and the pins nearest a strap lie 48 nm below it. The wire that leaves such a pin reaches 5 nm past the end of the top's strap in the channel before it turns, and beside a strap 0.288 um wide that parallel run breaks the M6 spacing rule. The power grid stage now pulls back by 0.1 um each end of a strap that lies within 0.1 um of a pass-through pin and ends within 0.3 um of a partition's edge, and removes the vias left off the shortened strap::

    power grid: 8 M6 strap pieces beside pass-through pins pulled back from partition edges, 16 vias removed with them
    power grid: gap from 322.272 to 328.320 um, M6 joined to M7 by 21 VDD and 34 VSS vias

A first version pulled back every strap end by 0.2 um and took the only VSS via to M7 of the channel between partitions 1 and 2 with it, which the stage's own check stopped (``no VSS via joins M6 to M7 in the gap from 322.272 to 328.320 um``).

The detailed route now writes ``8_route_violations.odb`` before it fails, since run 033's stopped route lost its database.

Results
-------

.. list-table:: Top, slow corner setup and fast corner hold
   :header-rows: 1

   * - Stage
     - Run 033
     - This run
   * - Clock tree
     - -3.9 ps / -0.3 ps, 47,323 cells
     - the same
   * - Global route, end of stage
     - +10.2 ps / +6.0 ps, 2 slew violations, 49,263 cells
     - -3.6 ps / +6.0 ps, 12 slew violations, 49,662 cells
   * - Hold buffers in the global route's first round
     - 930
     - 94
   * - Detailed route
     - 7 violations from the 12th iteration on, six of them these M6 markers
     - 0 violations after 8 iterations, 35 minutes, no antenna violation

The global route changed with the grid, although placement and the clock tree are the same. The worst setup path is again ``u_partition3/fill_ready`` to the clock gate of partition 0's fill buffer entry 0 (-3.6 ps, ``fab_clk`` +47.7 ps). The 12 slew violations are inputs of leaf buffers (worst ``clkbuf_leaf_32_core_clk_regs/A`` at 440.7 ps against 320 ps), driven by two upper-level clock nets whose drivers the stage's electrical rounds upsized to BUFx24.

The detailed route's counts after each iteration were::

    17886 4378 3245 191 7 5 5 0

so the M6 markers are gone and the route converged, for the first time on the views of run 031's partition.

Routed repair
-------------

``make final-top`` was started on the routed database. Extracted, the routed top reads -68.0 ps setup at the slow corner and -31.8 ps hold at the fast corner, with 22 electrical violations. The first repair round brought the estimate to +5.7 ps and +6.0 ps::

    slack extracted slow: setup -68.0 ps (TNS -29190.7), hold -9.4 ps (TNS -43.4)
    slack extracted fast: setup 212.4 ps (TNS 0.0), hold -31.8 ps (TNS -1649.2)
    slack scan_free slow: setup 5.7 ps (TNS 0.0), hold 18.1 ps (TNS 0.0)
    slack scan_free fast: setup 190.2 ps (TNS 0.0), hold 6.0 ps (TNS 0.0)

The extracted electrical report (``reports/8_1_route_eco.extracted.electrical.txt``) holds two groups. Twelve are inputs of leaf buffers (``clkbuf_leaf_24``, ``clkbuf_leaf_132`` to ``141`` and ``clkbuf_leaf_156``, up to 353.8 ps), fed by the two upper-level clock nets whose drivers the global route rounds had upsized, so a driver alone cannot reach them and those nets need splitting. The others are the D inputs of partition 1's fill register (``fill_data[73]`` at 359.8 ps) and the gates that drive them.

Its ECO detailed route stood at about 18,000 violations 30% into its first iteration, so the repair touches far more wiring than the partition's rounds do, but it ended with 0 violations (``8_1_route_eco``, 38 minutes on 14 threads). Extracted again, the top then met timing at both corners::

    slack extracted slow: setup 1.9 ps (TNS 0.0), hold 15.6 ps (TNS 0.0)
    slack extracted fast: setup 187.2 ps (TNS 0.0), hold 2.3 ps (TNS 0.0)

The second round then stopped on its own check of the clock root before making any change::

    FAIL 8_2_route_eco: expected one root delay cell on core_clk, found 0

The first round's repair seems to have removed or renamed the root delay chain's cell that the round looks up (``clock_core_clk_root_delay_*``). This was not traced. The top's electrical figures after the first round were not read.

Not done
--------

- The routed repair rounds, final stage and sign-off of the top, and flat timing, link timing and the top's scan shift on its routed database.
