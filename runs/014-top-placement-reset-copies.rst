Top placement with the reset copies
===================================

This run placed the top on the netlist of commit b93f750, in which each reset bridge has one copy of its stage 2 and of its port-open register for each partition. The partition's views came from its stitched placement (``make abstract-partition-placed``). You repeat it with ``make place-top TOP_VIEWS_BUILD=build/pitta_mpa/placed_views``. The database is ``build/pitta_mpa/4_place.odb``.

Cause
-----

Before the copies, one port-open register closed every north ``rasK_valid`` and ``vtxK_valid`` port and one stage 2 of each bridge drove all four partitions' reset pins. The register sat beside the reset pins, east of the SRAM group, and its paths reached the far ends of a 650 um die. That stage stopped before repair with these misses and on 83 slew, capacitance and fanout violations:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack before repair
   * - Core bridge's port-open register to the north ports
     - -942 ps
   * - Fabric bridge's stage 2 to the partitions' ``fab_rst_n``
     - -309 ps

With a copy for each partition, each copy is placed near the ports and reset pins that it serves. The long wires now lie ahead of the copies, on ``open_next`` and stage 1, which have most of the cycle. The copies' flops keep their plain DFFHQN and stay off the chains, since ``u_core_reset_bridge.*`` and ``u_fab_reset_bridge.*`` match their names (``u_core_reset_bridge.g_copy[0].u_copy/port_open$_DFF_P_``)::

    scan: 7672 flops swapped to SDFH, 23 kept plain
    scan: 23 plain flops, all in the reset bridges

Results
-------

At global placement, before any buffer, the worst paths were now the reset pin through ``open_next`` to the far copies::

    timing global_placement core_clk: worst slack -669.3 ps, TNS -5206.0 ps, 90 failing endpoints
        -669.3 ps  core_rst_n -> u_core_reset_bridge.g_copy[3].u_copy/port_open$_DFF_P_/D
    timing global_placement fab_clk: worst slack 62.1 ps, TNS 0.0 ps, 0 failing endpoints

``repair_design`` buffered these long nets along with the ports (1,853 buffers in 858 nets, 838 cells resized), and ``repair_timing`` then had one endpoint left, ``cmd_ready`` at -37.4 ps, which two upsizes closed. The second ``repair_design`` after legalization found nothing to repair in this run. The stage ended with::

    electrical: no slew, capacitance or fanout violation
    timing detailed_placement core_clk: worst slack 5.7 ps, TNS 0.0 ps, 0 failing endpoints
    timing detailed_placement fab_clk: worst slack 118.4 ps, TNS 0.0 ps, 0 failing endpoints
    cells: 42173, 5608.8 um2, 1358 spares (202.2 um2), SLVT 12.6%

.. list-table::
   :header-rows: 1

   * - Figure
     - Without copies (earlier attempt)
     - With copies (this run)
   * - ``core_clk`` setup, slow corner, placed
     - stage stopped
     - +5.7 ps
   * - ``fab_clk`` setup, slow corner, placed
     - stage stopped
     - +118.4 ps
   * - Worst port-open path to a north port
     - -942 ps before repair
     - +250.8 ps (``ras0_valid[0]``)
   * - Worst path to a partition's ``fab_rst_n``
     - -309 ps before repair
     - +558.3 ps (``u_partition0``)
   * - Slew, capacitance and fanout violations
     - 83
     - 0
   * - Spare groups
     - not reached
     - 97, 4.49% of the cell area, every row within 23.6 um of one
   * - Scan
     - not reached
     - 7,866 top flops in 16 chains of up to 492, 48 partition chains joined to their ports

The worst path is now ``cmd_valid`` into the decoder's command word at +5.7 ps. Timing is with ideal clocks, scan flops, clock gates, 5% derates and the setup uncertainty, at the slow corner.

Not checked
-----------

Hold was not timed, since the clocks are ideal until the tree is built. The partition's views carry no clock tree, so top paths into and out of a partition will move once the routed views replace them. The shift mode was not timed in this stage.
